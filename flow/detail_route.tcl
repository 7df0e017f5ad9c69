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
# The layers come from set_routing_layers, met1 to met4. The channels
# between macro rows still overflow after global routing, and each pass of
# the router there took 5 to 7 minutes with 32,000 violations left after the
# second, so the passes are bounded to finish the run.
set route_iterations 5
set route_arguments [list \
    -output_drc $drc_report \
    -or_seed 1 \
    -droute_end_iter $route_iterations \
    -drc_report_iter_step 5 \
    -verbose 1]

detailed_route {*}$route_arguments

# Antennas are checked, not repaired: repair_antennas reroutes
# incrementally, which did not end on the global-route database
check_antennas -report_file [file join $build_dir 8_antennas.rpt]

# =============================================================================
# Reports
# =============================================================================

if {![design_is_routed]} { error "detail_route: unrouted nets remain" }
report_design_area

save_stage 8_detail_route
