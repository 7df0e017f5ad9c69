# =============================================================================
# func.sdc
# Functional mode constraints for molfetta_tdi
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name cell_clk -period 12.152 [get_ports cell_clk]
create_clock -name fec_clk  -period 10.416 [get_ports fec_clk]
create_clock -name pclk     -period 20.000 [get_ports pclk]

set_clock_uncertainty -setup 0.365 [get_clocks cell_clk]
set_clock_uncertainty -setup 0.313 [get_clocks fec_clk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks {cell_clk fec_clk pclk}]

# =============================================================================
# Mode
# =============================================================================

# The implementation flow sets test_controls_free so that repair also sees
# the shift paths and buffers these two ports. Sign-off never sets it.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Reset synchronizers are in use, not bypassed
    set_case_analysis 0 [get_ports test_mode]
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

# Block models are written with the clock ports undriven, because
# write_timing_model counts their driving cell into every arc
if {[info exists ::clock_ports_undriven] && $::clock_ports_undriven} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $driven_inputs
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it is derated twice as hard
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# The SRAM address and mask pins are characterised to 0.04 ns, which no cell
# meets. They are held to this design limit instead.
set_max_transition 0.75 [current_design]

# =============================================================================
# Early budgets of the inputs in the flow
# =============================================================================

# Each input is timed against the register nearest the mean clock arrival,
# and which register that is moves with the session's corners and
# parasitics. At ff, run 30's sign-off took a row-table register whose early
# arrival is 1.102 ns, a fast-only session on the hand-off SPEF one at
# 1.000 ns, and the flow's two-corner session bank 5's wr_data_q[24] at
# 1.313 ns; in_csi[2] to the demapper read -0.008, -0.110 and +0.203 ns of
# hold. The flow's repair sets ::port_hold_margin, so that it times the
# inputs' early budgets that much earlier than sign-off does. Sign-off never
# sets it.
set input_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

# =============================================================================
# Cell input stream (cell_clk)
# =============================================================================

set cell_clk_outside [expr {0.45 * 12.152}]
set cell_inputs [get_ports {in_valid in_i[*] in_q[*] in_csi[*] in_sym_start in_frame_start}]

set_input_delay  -max $cell_clk_outside {*}[at_mean_arrival cell_clk] $cell_inputs
set_input_delay  -min $input_hold       {*}[at_mean_arrival cell_clk] $cell_inputs
set_output_delay -max $cell_clk_outside {*}[at_mean_arrival cell_clk] [get_ports in_ready]
set_output_delay -min 0                 {*}[at_mean_arrival cell_clk] [get_ports in_ready]

# =============================================================================
# Output stream (fec_clk)
# =============================================================================

set fec_clk_outside [expr {0.40 * 10.416}]
set stream_outputs [get_ports {out_valid out_pipe out_i[*] out_q[*] out_block_start}]

set_input_delay  -max $fec_clk_outside {*}[at_mean_arrival fec_clk] [get_ports out_ready]
set_input_delay  -min $input_hold      {*}[at_mean_arrival fec_clk] [get_ports out_ready]
set_output_delay -max $fec_clk_outside {*}[at_mean_arrival fec_clk] $stream_outputs
set_output_delay -min 0                {*}[at_mean_arrival fec_clk] $stream_outputs

# =============================================================================
# APB and interrupt (pclk)
# =============================================================================

set pclk_outside [expr {0.40 * 20.0}]
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  -max $pclk_outside {*}[at_mean_arrival pclk] $apb_inputs
set_input_delay  -min $input_hold   {*}[at_mean_arrival pclk] $apb_inputs
set_output_delay -max $pclk_outside {*}[at_mean_arrival pclk] $apb_outputs
set_output_delay -min 0             {*}[at_mean_arrival pclk] $apb_outputs

# =============================================================================
# Test ports
# =============================================================================

# Each chain stays in one clock domain, so its scan_in and scan_out bits are
# timed against that domain's clock. The split follows the flop counts and is
# read by the scan stage of the flow.
set scan_chain_clocks {cell_clk cell_clk cell_clk cell_clk cell_clk cell_clk fec_clk pclk}

foreach clock {cell_clk fec_clk pclk} {
    set outside [expr {0.40 * [get_property [get_clocks $clock] period]}]
    set bits {}
    for {set chain 0} {$chain < 8} {incr chain} {
        if {[lindex $scan_chain_clocks $chain] eq $clock} { lappend bits $chain }
    }
    set scan_inputs  [get_ports [lmap bit $bits {string cat scan_in\[$bit\]}]]
    set scan_outputs [get_ports [lmap bit $bits {string cat scan_out\[$bit\]}]]
    set_input_delay  -max $outside {*}[at_mean_arrival $clock] $scan_inputs
    set_input_delay  -min 0        {*}[at_mean_arrival $clock] $scan_inputs
    set_output_delay -max $outside {*}[at_mean_arrival $clock] $scan_outputs
    set_output_delay -min 0        {*}[at_mean_arrival $clock] $scan_outputs
}

# scan_en and test_mode are static here. They are timed against cell_clk,
# which holds nearly all of their loads, for the flow's repair.
set test_controls [get_ports {scan_en test_mode}]
set test_outside [expr {0.40 * 12.152}]
set_input_delay -max $test_outside {*}[at_mean_arrival cell_clk] $test_controls
set_input_delay -min 0             {*}[at_mean_arrival cell_clk] $test_controls

# =============================================================================
# Clock domain crossings
# =============================================================================

# Crossings between cell_clk and fec_clk are the FIFO Gray pointers, its flush
# handshake and the FIFO words read under the synchronized write pointer. The
# bound is the fec_clk period, the shorter of the two, so that two successive
# pointer codes never arrive skewed by more than one cycle of either side.
set_max_delay 10.416 -ignore_clock_latency -from [get_clocks cell_clk] -to [get_clocks fec_clk]
set_max_delay 10.416 -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks cell_clk]
# Unrelated clocks have no hold relation across these synchronizers
set_false_path -hold -from [get_clocks cell_clk] -to [get_clocks fec_clk]
set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks cell_clk]

# APB requests, acknowledges, the interrupt and the reset status cross
# between pclk and cell_clk as levels with held data. A bound of one
# receiving period lets the held data settle before the synchronized level,
# two stages later, lets it be sampled.
set_max_delay 12.152 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks cell_clk]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks cell_clk] -to [get_clocks pclk]
# Unrelated clocks have no hold relation across these synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cell_clk]
set_false_path -hold -from [get_clocks cell_clk] -to [get_clocks pclk]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Each reset is asserted asynchronously and released through a reset
# synchronizer in its domain. It is clocked by that domain, so that every
# path from it is timed, and bounded by that domain's period; the bound
# replaces the setup and recovery requirement, also where the cell_clk
# reset reaches the pclk synchronizer of the reset status.
set_input_delay 0 {*}[at_mean_arrival cell_clk] [get_ports cell_rst_n]
set_input_delay 0 {*}[at_mean_arrival fec_clk]  [get_ports fec_rst_n]
set_input_delay 0 {*}[at_mean_arrival pclk]     [get_ports presetn]
set_max_delay 12.152 -ignore_clock_latency -from [get_ports cell_rst_n]
set_max_delay 10.416 -ignore_clock_latency -from [get_ports fec_rst_n]
set_max_delay 20.000 -ignore_clock_latency -from [get_ports presetn]
