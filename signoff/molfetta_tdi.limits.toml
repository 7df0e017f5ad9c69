# -----------------------------------------------------------------------------
# molfetta_tdi.limits.toml
# Sign-off limits from the specification
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "cell_clk"
modes          = ["func"]
period_ns      = 12.152
uncertainty_ns = [0.05, 0.365]

[[timing.clock]]
name           = "fec_clk"
modes          = ["func"]
period_ns      = 10.416
uncertainty_ns = [0.05, 0.313]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# One tester clock, created on each clock pin
[[timing.clock]]
name           = ["scan_cell_clk", "scan_fec_clk", "scan_pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Cell input stream
[[timing.port]]
name       = ["in_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

# Output stream
[[timing.port]]
name       = ["out_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# APB4
[[timing.port]]
name       = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr", "irq"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Test ports
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# -----------------------------------------------------------------------------
# Throughput from the sustained workload
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_input_stall_cycles"
max    = 0

[[goal]]
figure = "bench_reader_stall_ppm"
max    = 62500

# -----------------------------------------------------------------------------
# Outline, fixed at RTL freeze from 46% starting utilization
# (die 2,960.1 x 1,980.16 um, core 2,938.02 x 1,958.4 um)
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 5861500
