# =============================================================================
# detail_route.tcl
# Detailed routing on met1 to met4 and antenna repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 7_global_route
set ::clock_tree_built 1
read_constraints
set_parasitics_model

if {![grt::have_routes]} { error "detail_route: the database holds no global routes" }

# =============================================================================
# Routing
# =============================================================================

set drc_report [file join $build_dir 8_route_drc.rpt]
set route_arguments [list \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $drc_report \
    -or_seed 1 \
    -drc_report_iter_step 5 \
    -verbose 1]

detailed_route {*}$route_arguments

# Each round of diodes needs another pass of the router
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_arguments
}
check_antennas -report_file [file join $build_dir 8_antennas.rpt]

# =============================================================================
# Reports
# =============================================================================

if {![design_is_routed]} { error "detail_route: unrouted nets remain" }
report_design_area

save_stage 8_detail_route
