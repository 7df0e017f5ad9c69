# =============================================================================
# shift.sdc
# Scan shift mode constraints for molfetta_tdi
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

# One 25 MHz tester clock drives all three clock pins. The three trees are
# not balanced to one another, so the clock is created once on each pin and
# the three are timed together.
create_clock -name scan_cell_clk -period 40.0 [get_ports cell_clk]
create_clock -name scan_fec_clk  -period 40.0 [get_ports fec_clk]
create_clock -name scan_pclk     -period 40.0 [get_ports pclk]

set scan_clocks [get_clocks {scan_cell_clk scan_fec_clk scan_pclk}]
set_clock_uncertainty -setup 1.200 $scan_clocks
set_clock_uncertainty -hold  0.050 $scan_clocks

# =============================================================================
# Mode
# =============================================================================

# Every flop shifts and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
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
# Ports
# =============================================================================

# Every port has 40% of the tester period outside, against the tester clock
# of the domain it serves. Scan bits follow the chain split of func.sdc.
set tester_outside [expr {0.40 * 40.0}]
set scan_chain_clocks {cell_clk cell_clk cell_clk cell_clk cell_clk cell_clk fec_clk pclk}

set domain_inputs(cell_clk)  {cell_rst_n in_valid in_i[*] in_q[*] in_csi[*] in_sym_start in_frame_start scan_en test_mode}
set domain_outputs(cell_clk) {in_ready}
set domain_inputs(fec_clk)   {fec_rst_n out_ready}
set domain_outputs(fec_clk)  {out_valid out_pipe out_i[*] out_q[*] out_block_start}
set domain_inputs(pclk)      {presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}
set domain_outputs(pclk)     {prdata[*] pready pslverr irq}

for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    lappend domain_inputs($clock)  scan_in\[$chain\]
    lappend domain_outputs($clock) scan_out\[$chain\]
}

foreach clock {cell_clk fec_clk pclk} {
    set inputs  [get_ports $domain_inputs($clock)]
    set outputs [get_ports $domain_outputs($clock)]
    set_input_delay  -max $tester_outside {*}[at_mean_arrival scan_$clock] $inputs
    set_input_delay  -min 0               {*}[at_mean_arrival scan_$clock] $inputs
    set_output_delay -max $tester_outside {*}[at_mean_arrival scan_$clock] $outputs
    set_output_delay -min 0               {*}[at_mean_arrival scan_$clock] $outputs
}
