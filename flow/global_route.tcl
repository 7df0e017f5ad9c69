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

# The stock 0.2 on the lower layers; with 0.45 and 0.35 on met1 and met2
# the first routing overflowed about half as much again
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# =============================================================================
# Routing
# =============================================================================

set congestion [file join $build_dir 7_congestion.rpt]
pin_access
global_route -congestion_report_file $congestion -congestion_iterations 30 -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_slack routed

# Repair on routed parasitics is left to the ECO stage. After repair here,
# the incremental reroute of the congested channels ran for over 25 minutes
# without an end.

# =============================================================================
# Antennas
# =============================================================================

# Only checked here. repair_antennas reroutes incrementally, and on this
# database that ran for over 10 minutes without an end.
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
