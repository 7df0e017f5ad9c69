# =============================================================================
# global_route.tcl
# Global routing, repair on routed parasitics, antennas
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_shift_hold
set ::clock_tree_built 1
read_constraints
set_parasitics_model

# =============================================================================
# Layer capacity
# =============================================================================

# The stock 0.2 on the lower layers. At 0.45, 0.35, 0.15 and 0.10 the
# router detoured nets along the channels: the clock trunk's net in the
# write channel read 1.2 pF against 0.25, and cell_clk setup on the routed
# estimate fell from -1.14 to -8.14 ns (run 18). With 0.45 and 0.35 on met1
# and met2 alone it read -4.68 ns. The west region's crowding, which the
# stricter values showed, is met by the array's offset instead.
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

# =============================================================================
# Repair on routed parasitics
# =============================================================================

# Wires that detour round the macros are longer than the placement's
# estimate, so slew and timing are repaired again on the routed parasitics.
# Under incremental routing, repair_design made no progress in 10 minutes,
# so the repaired netlist is legalized and routed again in full.
repair_design -slew_margin 10 -cap_margin 10
# Repair keeps the placed buffers. Its buffer removal took out channel
# buffers of long nets (channel_buf_610 and channel_buf_1555 in run 27), and
# the merge into bank 4's write data was left with two unbuffered nets of
# 1.5 and 1.7 mm (-0.88 ns on the routed estimate, -0.09 ns without removal).
repair_setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
global_route -congestion_report_file [file join $build_dir 7_congestion_repair.rpt] \
    -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_slack rerouted

# =============================================================================
# Reports
# =============================================================================

proc report_global_route {} {
    estimate_parasitics -global_routing
    report_stage_slack global_route
    report_tns
    report_wns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

report_global_route
# Saved before antenna repair, so that the routes stand if repair stops
save_stage 7_global_route

# =============================================================================
# Antennas
# =============================================================================

# Diodes against the global routes, before detailed routing, so that the
# router places their wires in its one run; each later round costs a
# detailed route of the whole block. Repair reroutes the nets that it
# changes; without its own -allow_congestion that reroute stopped on the
# remaining overflow (GRT-0232) in run 16, in a trial from run 20's
# clock-tree database (4,086 diodes and 1,106 jumpers, overflow 91 before
# it) and in run 21's first pass (4,018 diodes, overflow 82). If it stops
# all the same, the database saved above stands, and the ECO stage repairs
# the antennas that remain after detailed routing.
set antenna_nets [check_antennas -report_file [file join $build_dir 7_antennas_found.rpt]]
if {$antenna_nets > 0} {
    if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
        puts "global_route: WARNING antenna repair stopped ($message); 7_global_route.odb keeps the routes from before it, with $antenna_nets nets over the antenna ratio"
    } else {
        check_placement -verbose
        check_antennas -report_file [file join $build_dir 7_antennas.rpt]
        report_global_route
        save_stage 7_global_route
    }
}
