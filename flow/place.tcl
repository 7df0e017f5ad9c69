# =============================================================================
# place.tcl
# Repair at both corners and detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_1_global_place
read_constraints
set_parasitics_model

# Fanout is limited in the flow only, so that the high-fanout nets
# (scan_en, resets) are split by clustering before slew repair
set_max_fanout $max_fanout [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# =============================================================================
# Electrical repair
# =============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10

# =============================================================================
# Timing-driven placement on the buffered netlist
# =============================================================================

global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# =============================================================================
# Timing repair at slow and fast together
# =============================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
foreach clock {cell_clk fec_clk pclk} {
    foreach corner {slow fast} {
        set side [expr {$corner eq "slow" ? "max" : "min"}]
        set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner $corner -path_delay $side]
        set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        puts "place: $clock $corner [expr {$side eq "max" ? "setup" : "hold"}] slack $slack"
    }
}
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_place
