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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
global_route -congestion_report_file [file join $build_dir 7_congestion_repair.rpt] \
    -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_slack rerouted

# =============================================================================
# Antennas
# =============================================================================

# Diodes against the global routes, before detailed routing, so that the
# router places their wires in its one run; each later round costs a
# detailed route of the whole block.
if {[check_antennas -report_file [file join $build_dir 7_antennas_found.rpt]] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}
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
