# =============================================================================
# molfetta_tdi.toml
# Sign-off configuration of the flat block
# =============================================================================

include  = "signoff/molfetta_tdi.limits.toml"
design   = "design.json"
patience = 4

# The final stage by default; an earlier database can be judged with
# -D stage=NAME while the back end is being closed
[vars]
stage = "9_final"

[files]
synth = "build/molfetta_tdi/1_synth.v"
odb   = "build/molfetta_tdi/$stage.odb"
gds   = "build/molfetta_tdi/$stage.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The layout was made with the run-time LEF, which adds a gate area to each
# input pin so that the router protects it
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/molfetta_tdi/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_bank*.u_sram/addr0*", "u_bank*.u_sram/wmask0*", "u_bank*.u_sram/addr1*"]
reason = "characterised to 0.04 ns, which no standard cell reaches; each pin has its own driver beside the macro and is held to the SDC's transition limit"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
