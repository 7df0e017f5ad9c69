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

# Masters, places and connections before repair. Pin swaps and clones
# change connections without moving a cell, and the nets on both sides of
# such a change must be routed again.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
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

set moved {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        if {$was eq $now} continue
        foreach {pin net_name} [lindex $was 3] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} { dict set changed $net_name $net }
        }
    }
    lappend moved $inst
    foreach {pin net_name} [lindex $now 3] { dict set changed $net_name [$block findNet $net_name] }
}

# Routed nets on a met1 pin that a gcell line crosses (RESET_B of the
# dfrtp and sdfrtp registers, 3.7 um long). The router's workers are cut on
# gcell lines, and where a kept route leaves such a pin along the pin
# itself, the worker beyond the line holds a piece of the pin without an
# access point and stops with DRT-1231 (run 21: shadow[868] at x = 531.3,
# ring_base_q[71] at x = 821.1). These nets are routed again in full.
proc nets_on_cut_pins {block} {
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x0 [lindex $xs 0]
    set y0 [lindex $ys 0]
    set step_x [expr {double([lindex $xs 1] - $x0)}]
    set step_y [expr {double([lindex $ys 1] - $y0)}]

    set met1_pins {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getName] eq "met1"} { dict set met1_pins [$master getName] [$mterm getName] 1 }
                    }
                }
            }
        }
    }

    set nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $met1_pins $master]} continue
        foreach pin [dict keys [dict get $met1_pins $master]] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            foreach geometry [[$inst findITerm $pin] getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne "met1"} continue
                set cut_x [expr {floor(([$rect xMin] - $x0) / $step_x) != floor(([$rect xMax] - $x0) / $step_x)}]
                set cut_y [expr {floor(([$rect yMin] - $y0) / $step_y) != floor(([$rect yMax] - $y0) / $step_y)}]
                if {$cut_x || $cut_y} { dict set nets [$net getName] $net }
            }
        }
    }
    return $nets
}

set repaired $changed
set cut_pins [nets_on_cut_pins $block]
dict for {name net} $cut_pins {
    if {![dict exists $changed $name]} { dict set changed $name $net }
}

dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: [dict size $changed] nets to route again ([dict size $cut_pins] on cut met1 pins), $added cells added, [llength $moved] cells changed"

global_route -end_incremental -congestion_report_file [file join $build_dir 8_eco_congestion.rpt]

# =============================================================================
# Zone of the reroute
# =============================================================================

# The router takes every net with a guide as its own and every net with
# wires but no guide as fixed. With guides on all nets, its first pass
# rerouted the whole block (run 21: 274,836 wires in track assignment,
# 68,181 markers). With guides on the changed nets only, the kept wires
# stood as obstacles, and the changed nets did not fit round them where the
# repair was densest: every marker of the second pass named a changed net,
# none two kept nets, and 2,270 were left after ten passes
# (runs/eco_converge.rst). So the kept nets that share a gcell with a
# changed net's new guides are routed again too, from their own guides,
# and only the wires of the others are kept.
set grid [$block getGCellGrid]
set grid_xs [$grid getGridX]
set grid_ys [$grid getGridY]
set grid_x0 [lindex $grid_xs 0]
set grid_y0 [lindex $grid_ys 0]
set grid_dx [expr {double([lindex $grid_xs 1] - $grid_x0)}]
set grid_dy [expr {double([lindex $grid_ys 1] - $grid_y0)}]

proc guide_cells {net} {
    set cells {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set ix0 [expr {int(floor(([$box xMin] - $::grid_x0) / $::grid_dx))}]
        set ix1 [expr {int(floor(([$box xMax] - 1 - $::grid_x0) / $::grid_dx))}]
        set iy0 [expr {int(floor(([$box yMin] - $::grid_y0) / $::grid_dy))}]
        set iy1 [expr {int(floor(([$box yMax] - 1 - $::grid_y0) / $::grid_dy))}]
        for {set ix $ix0} {$ix <= $ix1} {incr ix} {
            for {set iy $iy0} {$iy <= $iy1} {incr iy} { lappend cells $ix,$iy }
        }
    }
    return $cells
}

# The zone is drawn round the repair's nets only: the nets on cut met1 pins
# are mostly reset trees across the die.
set zone {}
dict for {name net} $repaired {
    foreach cell [guide_cells $net] { dict set zone $cell 1 }
}
set zone_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach cell [guide_cells $net] {
        if {[dict exists $zone $cell]} {
            odb::dbWire_destroy $wire
            incr zone_nets
            break
        }
    }
}
puts "eco: zone of [dict size $zone] gcells, $zone_nets kept nets in it routed again"

# Guides stay only on the nets without wires
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } else {
        incr kept
    }
}
puts "eco: guides kept on $kept nets"
save_stage 8_eco_placed

detailed_route \
    -output_drc [file join $build_dir 8_eco_drc.rpt] \
    -or_seed 1 \
    -droute_end_iter 30 \
    -verbose 1

check_antennas -report_file $antenna_report
if {![design_is_routed]} { error "eco: unrouted nets remain" }

# =============================================================================
# Reports
# =============================================================================

report_design_area
save_stage 8_eco
