# =============================================================================
# global_route.tcl
# Global routing, repair on routed parasitics, antennas
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_parasitics_model

# =============================================================================
# Layer capacity
# =============================================================================

# met1 carries the cell pins and rails, and met2 the SRAM pin escapes, so
# both keep more room for access than the stock 0.2 allows.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10

# =============================================================================
# Routing
# =============================================================================

set congestion [file join $build_dir 7_congestion.rpt]
pin_access
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_slack routed

# =============================================================================
# Repair on routed parasitics
# =============================================================================

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# =============================================================================
# Antennas
# =============================================================================

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file [file join $build_dir 7_antennas.rpt]

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_stage_slack global_route
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 7_global_route
