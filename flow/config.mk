# =============================================================================
# config.mk
# ORFS synthesis settings for molfetta_tdi
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/molfetta_tdi/views

export DESIGN_NAME     = molfetta_tdi
export DESIGN_NICKNAME = molfetta_tdi
export PLATFORM        = sky130hd

# =============================================================================
# Sources
# =============================================================================

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

ifneq ($(ROWS),)
export VERILOG_TOP_PARAMS = ROWS $(ROWS)
endif

# =============================================================================
# Macros
# =============================================================================

export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# =============================================================================
# Synthesis
# =============================================================================

# Flat, so that the macros keep the names u_bankN.u_sram and every flop keeps
# its RTL register name for the equivalence proof.
export SYNTH_HIERARCHICAL = 0

# The SDC's first period is cell_clk's in ns, which ABC would read as ps
export ABC_CLOCK_PERIOD_IN_PS = 12152

# Row and schedule tables are flop arrays by design; only the banks are SRAM
export SYNTH_MEMORY_MAX_BITS = 32768

# The platform's adder map gives ripple chains of full-adder cells, 1 ns a
# bit at the slow corner; the ring-base accumulators of the reader then
# missed cell_clk by 6.8 ns at synthesis. Without it they meet it with
# 1.4 ns to spare. That figure was measured with ABC_AREA = 1, which selects
# the flow's script named for area (dch, then map under the clock period,
# then buffering and sizing), not its speed script.
export ADDER_MAP_FILE =
export ABC_AREA       = 1
