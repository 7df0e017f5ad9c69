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

# Signal nets of the instances whose outline comes within margin of one of
# the given instances, from a grid of bins over every instance's outline
proc signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

proc neighbours {block insts margin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set grid {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend grid $bx,$by $inst
            }
        }
    }
    set reach [expr {round($margin * $dbu)}]
    set found {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]; set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]; set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $grid $bx,$by]} continue
                foreach other [dict get $grid $bx,$by] {
                    set ob [$other getBBox]
                    if {[$ob xMax] < $x0 || [$ob xMin] > $x1 || [$ob yMax] < $y0 || [$ob yMin] > $y1} continue
                    dict set found [$other getName] $other
                }
            }
        }
    }
    return [dict values $found]
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend moved $inst
}
set changed [signal_nets $moved]
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
destroy_wires $changed
puts "eco: [dict size $changed] nets to route again, $added cells added"

global_route -end_incremental -congestion_report_file [file join $build_dir 8_eco_congestion.rpt]

# The router can stop on a pin that has lost its access point (DRT-1231,
# run 21: RESET_B pins of two unchanged registers beside new cells). The
# wires of every net on the cells around such a pin are then taken up, and
# the router runs again; those nets keep their guides from global routing.
set route_arguments [list \
    -output_drc [file join $build_dir 8_eco_drc.rpt] \
    -or_seed 1 \
    -droute_end_iter 30 \
    -verbose 1]
save_stage 8_eco_placed
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set blocked {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst ne "NULL"} { lappend blocked $inst }
    }
    if {$attempt >= 3 || ![llength $blocked]} { error "eco: detailed routing stopped: $message" }
    set around [signal_nets [neighbours $block $blocked 5.0]]
    destroy_wires $around
    puts "eco: [llength $blocked] pins without access, [dict size $around] nets around them to route again (attempt [expr {$attempt + 1}])"
}

check_antennas -report_file $antenna_report
if {![design_is_routed]} { error "eco: unrouted nets remain" }

# =============================================================================
# Reports
# =============================================================================

report_design_area
save_stage 8_eco
