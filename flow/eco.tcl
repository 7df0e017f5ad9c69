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
set ::port_hold_margin $flow_port_hold_margin
read_sdc [file join $project_root constraints func.sdc]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_parasitics_model

set block [ord::get_db_block]

# Each corner reads the SPEF extracted with its own rules. The nets that
# repair changes get global-routing estimates, which needs the estimate
# made first: without it they were read without wire (EST-0027), and slew
# repair put a clkbuf_1 on what became a 180.6 fF net, the worst path of
# run 28 after the reroute (3.31 ns of slew).
estimate_parasitics -global_routing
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
# Slew is repaired with the global-routing stage's margin. Without it the
# merge into bank 4's write data kept a D slew of 0.73 ns, under the limit,
# which gave its sedfxtp a setup time of 1.16 ns (run 27: -1.517 ns; with
# the margin, -0.793 ns before setup repair).
repair_design -slew_margin 10 -cap_margin 10
# Buffer removal merges nets that the incremental router does not hold
# (GRT-0013 in trial 28b). Setup is repaired 0.10 ns past zero, since the
# reroute and the antenna rounds that follow take slack off the repaired
# paths: run 33's repair left every endpoint at +0.014 ns or more, and
# sign-off read -0.029 ns; run 30's repair +0.012 ns, sign-off -0.129 ns.
# Hold repair keeps the same margin.
set eco_setup_margin 0.10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
# The flow's hold margin covers the reroute: with 0.02 ns, nine input paths
# into the demapper that repair read as met missed by 8 ps after it (run 29)
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
# Slew again, after the timing repair: run 34's sign-off read 6 pins over
# 0.75 ns at ss that were under it before the ECO, such as the o21ai_0
# _42865_ into u_schedule.shadow[289]/D (0.787 ns), unchanged itself but
# behind nets that setup repair had rebuilt.
repair_design -slew_margin 10 -cap_margin 10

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
# Changed nets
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

set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: [dict size $changed] nets changed, $added cells added, [llength $moved] cells changed"

dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [file join $build_dir 8_eco_congestion.rpt]

# =============================================================================
# Full reroute on the guides
# =============================================================================

# Every signal wire is taken up and the whole block is routed again on its
# guides: the global-routing stage's guides for kept nets and the
# incremental router's for changed ones. A reroute that kept the wires of
# unchanged nets never reached zero markers: with guides on the changed
# nets only, 2,270 markers were left after ten passes, and with a zone of
# kept nets round them, 9 after thirty (runs/eco_converge.rst). Routed from
# the same guides, the kept nets take nearly the same wires as before, so
# the repair's slack on the old wires stands.
set destroyed 0
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
puts "eco: wires taken up on $destroyed nets, [llength $unguided] nets of two or more pins without guides"
if {[llength $unguided] > 0} { error "eco: nets without guides: [lrange $unguided 0 19]" }
save_stage 8_eco_placed

detailed_route \
    -output_drc [file join $build_dir 8_eco_drc.rpt] \
    -or_seed 1 \
    -droute_end_iter 40 \
    -drc_report_iter_step 10 \
    -verbose 1

if {![design_is_routed]} { error "eco: unrouted nets remain" }

# Antenna rounds on the reroute's wires, in the same session: diodes, then
# a plain detailed route, which starts from the routed block. The reroute
# leaves nets that break the ratio only on their new wires (run 29: 98, 74
# of them without a diode), and a patch that kept the other wires from a
# fresh session did not converge (runs/eco_converge.rst, section 10). In the
# same session, on run 29's databases, the first round put in 418 diodes,
# began at 13,774 markers (the reroute itself at 53,843), reached zero in
# 14 passes and left 18 nets over the ratio (trial 29d).
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set found [check_antennas -report_file [file join $build_dir 8_eco_antennas_$round.rpt]]
    puts "eco: antenna round $round, $found nets over the ratio"
    if {$found == 0} break
    repair_antennas -iterations 1 -ratio_margin 30
    check_placement -verbose
    global_connect
    detailed_route \
        -output_drc [file join $build_dir 8_eco_drc_$round.rpt] \
        -or_seed 1 \
        -droute_end_iter 40 \
        -drc_report_iter_step 10 \
        -verbose 1
    if {![design_is_routed]} { error "eco: unrouted nets remain after antenna round $round" }
    # The router leaves what it could not mend in the database; sign-off's
    # DRC judges it, and the count is logged here
    set channel [open [file join $build_dir 8_eco_drc_$round.rpt]]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "eco: antenna round $round, $markers markers left"
}

# A buffer with a wide input beside each pin still over the ratio, in the
# same session (a fresh one stops on DRT-1231, trial 32a). Repair gives no
# diodes to a net that has some (GRT-0243): runs 32 and 34 kept 2 and 1
# such nets after the three rounds. The buffer takes the long wire on its
# own input, whose gate area is three times a nor2's, and drives the pin
# over a short net.
set antenna_buffer sky130_fd_sc_hd__buf_8
set dbu [$block getDbUnitsPerMicron]
set found [check_antennas -report_file [file join $build_dir 8_eco_antennas_left.rpt]]
if {$found > 0} {
    set pins {}
    set channel [open [file join $build_dir 8_eco_antennas_left.rpt]]
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: } $line]} { set pin ""; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} { dict set pins $pin 1 }
    }
    close $channel
    if {![dict size $pins]} { error "eco: $found nets over the ratio, but no failing pin read from the report" }

    set existing {}
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
    global_route -start_incremental
    foreach pin [dict keys $pins] {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no instance $inst_name for antenna pin $pin" }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name antenna_buf -net_name antenna_net
    }

    set held {}
    set rerouted {}
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "eco: [dict size $pins] antenna buffers, nets [dict keys $rerouted] routed again"
    detailed_route \
        -output_drc [file join $build_dir 8_eco_drc_buffers.rpt] \
        -or_seed 1 \
        -droute_end_iter 40 \
        -drc_report_iter_step 10 \
        -verbose 1
    if {![design_is_routed]} { error "eco: unrouted nets remain after the antenna buffers" }
    set channel [open [file join $build_dir 8_eco_drc_buffers.rpt]]
    puts "eco: antenna buffers, [regexp -all -line {^violation type:} [read $channel]] markers left"
    close $channel
}
check_antennas -report_file $antenna_report

# =============================================================================
# Reports
# =============================================================================

report_design_area
save_stage 8_eco
