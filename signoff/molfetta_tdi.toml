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
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte-address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["pprot"]
reason = "every APB access is allowed whatever its protection type"

[[allow]]
what   = "unread_input"
names  = ["pwdata[31]"]
reason = "no register field occupies bit 31"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wptr_gray", "u_fifo.rptr_gray", "u_fifo.wptr[5]", "u_fifo.rptr[5]", "u_fifo.w_req", "u_fifo.r_ack", "u_apb.req", "u_regs.irq_level"]
reason = "FIFO Gray pointers, the flush handshake, the APB request level and the interrupt level, each through a synchronizer of its receiving domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack"]
stages = 3
reason = "the APB acknowledge level, which a cell_clk reset also raises, passes three pclk stages, one more than the cell_clk reset status, so pclk never sees that acknowledge before the reset"

[[crossing]]
scheme = "reset"
from   = ["cell_rst_n"]
to     = ["u_cell_reset_sync.stage", "u_apb.u_cell_reset_sync.stage"]
modes  = ["func"]
reason = "cell_rst_n is released through the cell_clk reset synchronizer, and its state reaches pclk through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["fec_rst_n"]
to     = ["u_fec_reset_sync.stage"]
modes  = ["func"]
reason = "fec_rst_n is released through the fec_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.stage"]
modes  = ["func"]
reason = "presetn is released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_apb.req_strb"]
reason = "the APB access is held while the request level is high, and cell_clk samples it after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_slverr"]
reason = "read data and error have no reset and are loaded only while the acknowledge level is low, and pclk samples them after the three-stage acknowledge. The error of an access cut off by a cell_clk reset comes from the pclk reset status instead, and the read data are then 0"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
