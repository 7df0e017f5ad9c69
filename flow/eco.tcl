# =============================================================================
# eco.tcl
# Timing repair on the routed database, on extracted parasitics
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 8_detail_route
set ::clock_tree_built 1
# The functional constraints as sign-off reads them, with scan_en and
# test_mode held at 0: with them free, repair spent its passes on the
# flow-only paths from scan_en (RSZ-0075 on the scan_en tree's drivers, and
# a worst endpoint of -1.928 ns that sign-off does not time). Shift-mode hold
# was repaired after the clock trees.
set ::test_controls_free 0
read_sdc [file join $project_root constraints func.sdc]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_parasitics_model

set block [ord::get_db_block]

# Each corner reads the SPEF extracted with its own rules. The nets that
# repair changes get global-routing estimates.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir 8_detail_route_$corner.spef]
}
report_stage_slack extracted
report_tns
report_check_types -max_slew -max_capacitance -violators

# =============================================================================
# Repair
# =============================================================================

# Masters and places before repair, so that the nets of every cell that
# repair adds, resizes or moves can be found afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Diodes for what global routing's repair left, against the routed wires and
# in the same reroute as the timing repair: a round of its own after routing
# made the router pass over the whole block again (run 19). OpenROAD asks
# for one iteration on detailed routes (GRT-0121).
set antenna_report [file join $build_dir 8_eco_antennas.rpt]
if {[check_antennas -report_file [file join $build_dir 8_eco_antennas_found.rpt]] > 0} {
    repair_antennas -iterations 1 -ratio_margin 30
    check_placement -verbose
}
global_connect

# =============================================================================
# Reroute the changed nets
# =============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets to route again, $added cells added"

global_route -end_incremental -congestion_report_file [file join $build_dir 8_eco_congestion.rpt]

set route_arguments [list \
    -output_drc [file join $build_dir 8_eco_drc.rpt] \
    -or_seed 1 \
    -droute_end_iter 30 \
    -verbose 1]
detailed_route {*}$route_arguments

check_antennas -report_file $antenna_report
if {![design_is_routed]} { error "eco: unrouted nets remain" }

# =============================================================================
# Reports
# =============================================================================

report_design_area
save_stage 8_eco
