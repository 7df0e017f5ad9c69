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
# The layers come from set_routing_layers, met1 to met4. The passes are
# bounded so that a run that does not converge still ends with a database
# to read; with the channels clear, the router settles well within them.
set route_arguments [list \
    -output_drc $drc_report \
    -or_seed 1 \
    -droute_end_iter 30 \
    -drc_report_iter_step 10 \
    -verbose 1]

detailed_route {*}$route_arguments

# =============================================================================
# Antennas
# =============================================================================

# Only checked here: the diodes go in at global routing where its reroute
# allows, and the ECO stage, which routes again anyway, repairs what is left.
set antenna_report [file join $build_dir 8_antennas.rpt]
check_antennas -report_file $antenna_report

# =============================================================================
# Reports
# =============================================================================

if {![design_is_routed]} { error "detail_route: unrouted nets remain" }
report_design_area

save_stage 8_detail_route
