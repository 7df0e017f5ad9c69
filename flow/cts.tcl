# =============================================================================
# cts.tcl
# Clock trunk, scheduled taps, trees and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] skew_schedule.tcl]

read_stage 5_place
read_constraints
set_parasitics_model

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Sinks of cell_clk
# =============================================================================

set root_net [[$block findBTerm $skew_clock] getNet]
set sinks [$root_net getITerms]
if {[llength $sinks] < 1000} {
    error "cts: $skew_clock drives [llength $sinks] pins directly, expected the whole domain"
}

# Group members by clock pin, from the schedule's patterns
set group_of {}
foreach group [dict keys $skew_groups] {
    foreach pin [skew_group_sinks $group] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $root_net} { error "cts: [get_full_name $pin] of $group is not on $skew_clock" }
        dict set group_of $iterm $group
    }
}

# Regions of the ordinary sinks, split at the macro array's halo
set array_west  1e9
set array_east -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set array_west [expr {min($array_west, [$box xMin] / double($dbu) - $macro_halo)}]
    set array_east [expr {max($array_east, [$box xMax] / double($dbu) + $macro_halo)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# The groups that span the array get a tap for each channel or margin that
# their sinks face and each side of the column gap, so that no subtree
# climbs past a macro row or crosses the gap
set column_groups {macro_clock read_capture}
set gap_x [expr {($array_west + $array_east) / 2}]

set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_rows [list [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]]
}
set macro_rows [lsort -unique -real -index 0 $macro_rows]
set passage_y {}
set below [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach row $macro_rows {
    lappend passage_y [expr {($below + [lindex $row 0]) / 2}]
    set below [lindex $row 1]
}
lappend passage_y [expr {($below + [[$block getCoreArea] yMax] / double($dbu)) / 2}]

proc nearest_passage {y} {
    set best 0
    for {set index 1} {$index < [llength $::passage_y]} {incr index} {
        if {abs($y - [lindex $::passage_y $index]) < abs($y - [lindex $::passage_y $best])} { set best $index }
    }
    return $best
}

# =============================================================================
# Clock gates
# =============================================================================

set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_at {inst x y} {
    set xdbu [expr {int(round($x * $::dbu / $::site_width)) * $::site_width}]
    set ydbu [expr {int(round($y * $::dbu / $::row_height)) * $::row_height}]
    $inst setLocation $xdbu $ydbu
    $inst setPlacementStatus PLACED
}

# Each gate is moved to the middle of its registers and drives them
# directly, with no tree below it, and its clock pin is a sink of a tap of
# its own region. The registers stay where the placer put them: packed
# round their gates in run 24, they stretched the row tables' data nets
# (placed wire up by 0.58 m at this stage) and global routing overflowed
# 2,797 times, mostly in the row tables' part of the west region.
#
# A row-table entry's eleven registers lie in eleven bit slices, over a box
# of 624 um half-perimeter on average after global placement, and one gate
# could not drive them within the clock-pin slew limit (931 ps at tt in run
# 25, on all 2,684 gated registers). Each gate is therefore cloned: its
# registers are clustered so that each cluster's box has a half-perimeter of
# at most gate_span, and each cluster gets a gate of its own at its middle,
# with the same clock, enable and scan enable. Clones share the original's
# enable, so the function is unchanged.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_span   120.0

proc box_span {entries} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Agglomerative: the two clusters whose joint box is smallest merge, while
# that box stays within gate_span. Largest cluster first.
proc register_clusters {registers} {
    set clusters [lmap iterm $registers {list [list $iterm {*}[inst_centre [$iterm getInst]]]}]
    while {1} {
        set best {}
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
                set span [box_span [concat [lindex $clusters $i] [lindex $clusters $j]]]
                if {$span <= $::gate_span && ($best eq {} || $span < [lindex $best 0])} { set best [list $span $i $j] }
            }
        }
        if {$best eq {}} break
        lassign $best span i j
        set merged [concat [lindex $clusters $i] [lindex $clusters $j]]
        set clusters [lreplace [lreplace $clusters $j $j] $i $i $merged]
    }
    lmap cluster [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters] {
        lmap entry $cluster {lindex $entry 0}
    }
}

set gated_registers {}
set clones 0
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set registers {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$sink getInst] ne $gate && [$sink isInputSignal]} { lappend registers $sink }
    }
    if {![llength $registers]} continue
    set clusters [register_clusters $registers]
    set registers [lindex $clusters 0]
    lassign [mean_centre $registers] centre_x centre_y
    $gate swapMaster $gate_master
    place_at $gate $centre_x $centre_y
    dict set gated_registers $iterm $registers
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set name "[$gate getName]_clone_$index"
        set clone [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach register $cluster {
            $register disconnect
            $register connect $net
        }
        lassign [mean_centre $cluster] x y
        place_at $clone $x $y
        set clock_pin [$clone findITerm CLK]
        lappend sinks $clock_pin
        dict set gated_registers $clock_pin $cluster
        incr clones
    }
}
puts "cts: [dict size $gated_registers] clock gates drive their registers directly, $clones of them clones"

set members {}
foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    if {[dict exists $gated_registers $iterm]} {
        set region [expr {$x < $array_west ? "west" : ($x > $array_east ? "east" : "array")}]
        dict lappend members gated_$region $iterm
        continue
    }
    if {[dict exists $group_of $iterm]} {
        set group [dict get $group_of $iterm]
        if {$group in $column_groups} {
            set group ${group}_p[nearest_passage $y][expr {$x < $gap_x ? "w" : "e"}]
        }
        dict lappend members $group $iterm
        continue
    }
    if {$x < $array_west} {
        dict lappend members west $iterm
    } elseif {$x > $array_east} {
        dict lappend members east $iterm
    } else {
        dict lappend members array $iterm
    }
}
# =============================================================================
# Leaves and load estimates
# =============================================================================

# Below each cell_clk tap, the sinks are cut in halves across their longer
# side until a part has at most leaf_size sinks within leaf_span, and each
# part gets a leaf buffer at its middle. The tree builder put three levels
# of clkbuf_16 below a tap, each 0.5 to 0.6 ns at ss (run 21). With at
# most 16 sinks within 80 um, a tap drove up to 66 leaves in 1.3 ns (third
# builds, trial b).
set leaf_master sky130_fd_sc_hd__clkbuf_16
set leaf_size   20
set leaf_span   120.0

proc leaf_parts {pins} {
    set xs [lmap entry $pins {lindex $entry 1}]
    set ys [lmap entry $pins {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $::leaf_size && $width + $height <= $::leaf_span} { return [list $pins] }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]]] [leaf_parts [lrange $sorted $half end]]
}

# A tap net that spans its band carries its leaves' pins and the wire
# between them. In run 25 such nets reached 0.63 to 0.79 pF over boxes of
# 600 to 890 um (clk_tap_west_1_out: 36 leaves, 0.76 pF), and the slew at the
# leaves' inputs 0.8 to 1.22 ns at ss against the 0.75 ns limit. Where the
# estimate of a tap net's load exceeds sub_tap_load, its loads are cut in
# halves across their longer side until each part's estimate is within it,
# and each part gets a sub-tap at its middle. A sub-tap adds a stage, which
# the schedule's padding then leaves out. The estimate takes the
# rectilinear spanning tree of the loads as the wire, at the slow corner's
# clock-layer capacitance: clk_tap_west_1_out's global route carried 0.507
# pF of wire, about 2,490 um, over 36 leaves in a box of 887 by 539 um. On
# the routed tap nets the spanning tree came within 12% of the routed wire
# (2,201 um against 2,487 for that net), and the slew at ss rose by about
# 1.55 ns per pF, so 0.45 pF gives about 0.70 ns, 0.05 ns under the limit.
# At 0.40 pF the north-margin macro tap (an estimate of 0.42 pF, whose slew
# in run 25 met the limit) got sub-taps, and its latest sink came to 4.036
# ns, past the macro-clock group's window.
set sub_tap_load  0.45
set leaf_pin_cap  0.0075
set macro_pin_cap 0.0100
set wire_cap_um   [lindex [dict get $wire_rc slow clock] 1]

# Prim's tree over {iterm x y cap} entries, Manhattan distance
proc tree_length {entries} {
    set count [llength $entries]
    if {$count < 2} { return 0.0 }
    set inside [lrepeat $count 0]
    set best [lrepeat $count 1e12]
    lset best 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} { set next $i }
        }
        lset inside $next 1
        set total [expr {$total + [lindex $best $next]}]
        lassign [lindex $entries $next] - x0 y0
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $inside $i]} continue
            lassign [lindex $entries $i] - x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance < [lindex $best $i]} { lset best $i $distance }
        }
    }
    return $total
}

proc load_estimate {entries} {
    set pins 0.0
    foreach entry $entries { set pins [expr {$pins + [lindex $entry 3]}] }
    expr {$pins + [tree_length $entries] * $::wire_cap_um}
}

proc load_parts {entries} {
    if {[llength $entries] <= 1 || [load_estimate $entries] <= $::sub_tap_load} { return [list $entries] }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [load_parts [lrange $sorted 0 [expr {$half - 1}]]] [load_parts [lrange $sorted $half end]]
}

# =============================================================================
# Bands
# =============================================================================

# The ordinary sinks of the west and east regions are cut into bands,
# stacked along the region's trunk, so that no subtree has to span the
# region's full height. The east region's bands are smaller, since its
# taps stand at the far end of the trunk.
set tap_sinks [dict create west 250 east 150 gated_west 125 gated_east 125 gated_array 125]
foreach region [dict keys $tap_sinks] {
    if {![dict exists $members $region]} continue
    set pins [lsort -real -index 1 [lmap iterm [dict get $members $region] {
        list $iterm [lindex [inst_centre [$iterm getInst]] 1]
    }]]
    set bands [expr {max(1, round([llength $pins] / double([dict get $tap_sinks $region])))}]
    set size [expr {int(ceil([llength $pins] / double($bands)))}]
    dict unset members $region
    for {set band 0} {$band < $bands} {incr band} {
        set slice [lrange $pins [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        dict set members ${region}_[expr {$band + 1}] [lmap entry $slice {lindex $entry 0}]
    }
}
dict for {tap pins} $members { puts "cts: tap $tap has [llength $pins] sinks" }

# An east band whose tap net would carry more than east_tap_load is cut in
# two by height, and each half gets a tap of its own on the column. In run
# 27 east_6 spanned the write channel with 23 leaves, its tap net carried
# 0.41 pF extracted and the tap took 0.74 ns against 0.49 ns for a band of
# 8 leaves, so its 157 sinks were the block's latest (4.18 ns against 4.0).
# The other east bands are estimated at 0.15 to 0.21 pF, east_6 at 0.40.
set east_tap_load 0.30
set east_bands [llength [lsearch -all -regexp [dict keys $members] {^east_[0-9]+$}]]
foreach band [lsort -dictionary [dict keys $members]] {
    if {![regexp {^east_[0-9]+$} $band]} continue
    set entries [lmap iterm [dict get $members $band] { list $iterm {*}[inst_centre [$iterm getInst]] }]
    set loads [lmap part [leaf_parts $entries] {
        lassign [mean_centre [lmap entry $part {lindex $entry 0}]] x y
        list - $x $y $leaf_pin_cap
    }]
    set load [load_estimate $loads]
    puts [format "cts: band %-8s leaves %2d load %.3f pF" $band [llength $loads] $load]
    if {$load <= $east_tap_load} continue
    set sorted [lsort -real -index 2 $entries]
    set half [expr {[llength $sorted] / 2}]
    incr east_bands
    dict set members $band [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    dict set members east_$east_bands [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
}

# =============================================================================
# Trunk
# =============================================================================

# The trunk runs from the southwest pin north through the west region to the
# write channel between rows 2 and 3, then east along that channel to the
# column gap and on to the east region. Each region and each scheduled group
# gets a tap at its junction.
set trunk_master   sky130_fd_sc_hd__clkbuf_16
set tap_master     sky130_fd_sc_hd__clkbuf_16
set pad_master     sky130_fd_sc_hd__clkbuf_4
# A clkbuf_16 stage costs about 0.35 ns at the slow corner even lightly
# loaded, and the wire between repeaters adds little, so repeaters stand
# 1,000 um apart. With the taps strung on the trunk a stage took 0.8 ns, so
# the taps hang from branch buffers instead.
set trunk_step     1000.0

set west_region_x  [expr {([[$block getCoreArea] xMin] / double($dbu) + $array_west) / 2}]
set east_region_x  [expr {($array_east + [[$block getCoreArea] xMax] / double($dbu)) / 2}]

# Write channel: the gap between the second and third macro rows
set channel_y [lindex $passage_y 2]

set port_box [lindex [[lindex [[$block findBTerm $skew_clock] getBPins] 0] getBoxes] 0]
set port_x   [expr {[$port_box xMax] / double($dbu)}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set junctions [list \
    west  [list [list $west_region_x $port_y] [list $west_region_x $channel_y]] \
    array [list [list $gap_x $channel_y]] \
    east  [list [list $east_region_x $channel_y]]]


proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_at $inst $x $y
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# The first repeater sits at the pin, the others every trunk_step along the
# whole path. A junction adds no repeater: its taps load the trunk net that
# passes it.
set trunk_net [add_buffer clk_trunk_pin $trunk_master $port_x $port_y $root_net]
set first_trunk_net $trunk_net
set last [list $port_x $port_y]
set travelled 0.0
set index 0
set junction_net {}
set junction_at {}
foreach {name points} $junctions {
    foreach point $points {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set next [expr {($index + 1) * $trunk_step}]
        while {$next < $travelled + $length} {
            set fraction [expr {($next - $travelled) / $length}]
            set x [expr {$x0 + ($x1 - $x0) * $fraction}]
            set y [expr {$y0 + ($y1 - $y0) * $fraction}]
            set trunk_net [add_buffer clk_trunk_$index $trunk_master $x $y $trunk_net]
            if {$index == 0} { set first_repeater_at [list $x $y] }
            incr index
            set next [expr {($index + 1) * $trunk_step}]
        }
        set travelled [expr {$travelled + $length}]
        set last $point
    }
    dict set junction_net $name $trunk_net
    dict set junction_at $name $last
}
puts "cts: trunk of $index repeaters"

# Taps hang from branch buffers at the junctions, so that the trunk drives
# only its next repeater and a few short stubs. A region band's tap stands
# at the band's mean height on the region's branch, the loop's at the middle
# of its flops, and each array group's at the column gap on the channel
# that its sinks face, on a branch up or down the gap. The north margin has
# a branch of its own, since it is the farthest from the junction. Taps at
# the middle of each macro column came out 0.1 ns later (run 16).
#
# Ordinary sinks inside the array's bounds have a tap at their middle, on a
# branch of their own from the array junction. On the branch of the write
# channel's macro taps, the wire to three writer flops at the array's west
# edge (740 um west and 470 um north of the gap) made both of those taps
# 0.4 ns late (run 40).
proc tap_branch {tap} {
    if {[regexp {_p([0-9])[we]$} $tap -> passage]} {
        if {$passage == 0} { return margin_south }
        if {$passage == 1} { return gap_south }
        if {$passage == 3} { return gap_north }
        if {$passage == 4} { return gap_north_margin }
        return array
    }
    lassign [mean_centre [dict get $::members $tap]] mean_x mean_y
    if {$mean_x < $::array_west} {
        set region west
    } elseif {$mean_x > $::array_east} {
        set region east
    } else {
        return array_ordinary
    }
    set junction_y [lindex [dict get $::junction_at $region] 1]
    # The row tables and the south of the west region lie beside the first
    # trunk repeater, so their taps take a branch beside it from the pin's
    # repeater, 0.6 ns earlier than the west junction. Hung on the trunk
    # itself, they made every later sink 0.2 ns later (third builds, trial d).
    if {$region eq "west" && $mean_y < $junction_y - 200.0} { return west_low }
    return ${region}_[expr {$mean_y < $junction_y ? "south" : "north"}]
}
proc branch_junction {branch} {
    if {$branch eq "margin_south"} { return pin }
    if {$branch eq "array_ordinary"} { return array }
    if {$branch eq "west_low"} { return pin }
    if {$branch in {gap_south gap_north gap_north_margin}} { return array }
    regsub {_(south|north)$} $branch "" branch
    return $branch
}

# The south margin lies beside the clock pin, so its taps take a branch from the
# pin's repeater along the margin rather than one down the column gap.
dict set junction_net pin $first_trunk_net
dict set junction_at pin [list [expr {$port_x + 20.0}] [lindex $passage_y 0]]
set branch_nets {}
foreach tap [dict keys $members] {
    set branch [tap_branch $tap]
    if {[dict exists $branch_nets $branch]} continue
    set junction [branch_junction $branch]
    # The east taps hang on the trunk's last net, which reaches the column
    # from 640 um away. Their branch buffer added 0.48 ns to the block's
    # latest sinks (run 27).
    if {$junction eq "east"} {
        dict set branch_nets $branch [dict get $junction_net east]
        continue
    }
    lassign [dict get $junction_at $junction] x y
    if {$branch eq "west_low"} { lassign $first_repeater_at x y }
    dict set branch_nets $branch [add_buffer clk_branch_$branch $trunk_master $x $y [dict get $junction_net $junction]]
}

set tap_nets {}
set tap_at {}
dict for {tap pins} $members {
    set branch [tap_branch $tap]
    lassign [dict get $junction_at [branch_junction $branch]] x y
    lassign [mean_centre $pins] mean_x mean_y
    if {[regexp {_p([0-9])([we])$} $tap -> passage side]} {
        set x [expr {$gap_x + ($side eq "w" ? -20 : 20)}]
        set y [lindex $passage_y $passage]
    } elseif {[regexp {^(west|east)_[0-9]+$} $tap]} {
        set y $mean_y
    } else {
        set x $mean_x
        set y $mean_y
    }
    dict set tap_at $tap [list $x $y]
    set net [add_buffer clk_tap_$tap $tap_master $x $y [dict get $branch_nets $branch]]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    dict set tap_nets $tap $net
}

# =============================================================================
# Trunk rule
# =============================================================================

# The trunk and branch nets keep the default rule. With twice the width and
# spacing on them, and on the pad nets that insert_buffer copied the rule
# to (52 nets in all), global routing of runs 22 and 23 met overflow after
# its 30 iterations and then dropped the rule from one net at a time
# (GRT-0273), each time with 30 iterations more, about 15 minutes a net.

# =============================================================================
# Trees below the taps
# =============================================================================

# The fec_clk and pclk pins get a repeater each and leaves below it like a
# cell_clk tap. The tree builder left leaves of ten sinks spread over 1 mm
# and the root driven over the wire from the die edge (0.52 and 0.64 ns of
# slew at tt in run 21).
set core_box [$block getCoreArea]
foreach clock {fec_clk pclk} {
    set port_net [[$block findBTerm $clock] getNet]
    set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core_box xMin] + 2000), [$core_box xMax] - 10000) / $dbu}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core_box yMin]), [$core_box yMax] - 2 * $row_height) / $dbu}]
    set loads [$port_net getITerms]
    set net [add_buffer clk_${clock}_pin $trunk_master $x $y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    dict set tap_nets $clock $net
    dict set members $clock $loads
}

set leaves 0
set sub_taps 0
dict for {tap net} $tap_nets {
    # Macro clock pins stay on the tap net, since each gets a buffer of its own
    set pins {}
    set loads {}
    foreach iterm [dict get $members $tap] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend loads [list $iterm {*}[inst_centre [$iterm getInst]] $macro_pin_cap]
            continue
        }
        lappend pins [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
    if {[llength $pins]} {
        set part_index 0
        foreach part [leaf_parts $pins] {
            set iterms [lmap entry $part {lindex $entry 0}]
            lassign [mean_centre $iterms] x y
            set leaf_net [add_buffer clk_leaf_${tap}_$part_index $leaf_master $x $y $net]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            set leaf [$block findInst clk_leaf_${tap}_$part_index]
            lappend loads [list [$leaf findITerm A] $x $y $leaf_pin_cap]
            incr part_index
            incr leaves
        }
    }
    if {[llength $loads] < 2 || [load_estimate $loads] <= $sub_tap_load} continue
    set part_index 0
    foreach part [load_parts $loads] {
        set iterms [lmap entry $part {lindex $entry 0}]
        set x 0.0
        set y 0.0
        foreach entry $part {
            set x [expr {$x + [lindex $entry 1] / [llength $part]}]
            set y [expr {$y + [lindex $entry 2] / [llength $part]}]
        }
        set sub_net [add_buffer clk_sub_${tap}_$part_index $leaf_master $x $y $net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $sub_net
        }
        incr part_index
        incr sub_taps
    }
}
puts "cts: $leaves leaf buffers, $sub_taps sub-taps"
dict unset tap_nets fec_clk
dict unset tap_nets pclk

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Once legal, the trunk, branches and taps stay where the plan puts them
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|branch|tap)_} [$inst getName]]} { $inst setPlacementStatus FIRM }
}


# Each macro clock pin gets a buffer of its own beside the macro, so that its
# edge is as sharp as a register's
set macro_index 0
foreach pin [get_pins -quiet u_bank*.u_sram/clk*] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found px py
    set box [[$iterm getInst] getBBox]
    set offset [expr {round(($macro_halo + 4.0) * $dbu)}]
    set distances [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
        0 { set px [expr {[$box xMin] - $offset}] }
        1 { set px [expr {[$box xMax] + $offset}] }
        2 { set py [expr {[$box yMin] - $offset}] }
        3 { set py [expr {[$box yMax] + $offset}] }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list $pin] \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name clk_macro_$macro_index -net_name clk_macro_${macro_index}_out
    incr macro_index
}


set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# =============================================================================
# Schedule padding
# =============================================================================

# Post-tree constraints: port budgets follow the built tree
set ::clock_tree_built 1
set ::port_hold_margin $flow_port_hold_margin
read_sdc [file join $project_root constraints func.sdc]
estimate_parasitics -placement

# A gated tap is timed at the registers behind its gates
proc tap_pins {tap} {
    if {![dict exists $::tap_pin_cache $tap]} {
        set iterms [dict get $::members $tap]
        if {[string match gated_* $tap]} {
            set iterms [concat {*}[lmap iterm $iterms {dict get $::gated_registers $iterm}]]
        }
        set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        dict set ::tap_pin_cache $tap $pins
    }
    dict get $::tap_pin_cache $tap
}
set tap_pin_cache {}

# Arrivals are read only after a timing update, or the timer crashes
proc tap_latency {tap} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    set worst 0.0
    set earliest 1e9
    foreach pin [tap_pins $tap] {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set worst [expr {max($worst, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        incr count
    }
    list [expr {$sum / $count}] $worst $earliest
}

proc tap_in_group {tap} {
    regexp {^(.+)_p[0-9][we]$} $tap -> tap
    dict exists $::skew_groups $tap
}

proc tap_target {tap} {
    regexp {^(.+)_p[0-9][we]$} $tap -> tap
    if {[dict exists $::skew_groups $tap]} { return [skew_group_target $tap] }
    return $::ordinary_target
}

# The tap calibration: per tap of a scheduled group, the extracted mean
# latency at ss minus the mean on this stage's estimate, from an earlier
# chain run. The estimate errs on the trunk and branch nets: run 29's
# south-margin macro taps were 0.26 ns earlier extracted than padded for,
# and the loop 0.10 ns (runs/clock_east.rst, section 6). Each group tap is
# padded against its target less that shift. Ordinary taps are not: they
# met their skew bound in run 29, and a pad on west_1 alone broke a path
# into bank 2's read address (-0.174 ns).
source [file join [file dirname [info script]] tap_calibration.tcl]
proc tap_aim {tap} {
    set aim [tap_target $tap]
    if {[dict exists $::tap_calibration $tap]} { set aim [expr {$aim - [dict get $::tap_calibration $tap]}] }
    return $aim
}

# Each early tap of a group gets delay cells ahead of it until its mean is
# within the pad tolerance of its aim and its earliest sink within the early
# tolerance, unless a pad would take its latest sink past the aim by more
# than the late tolerance; an ordinary tap, until its mean is within the
# ordinary tolerance of its target. The trunk cannot make a tap earlier.
set pads 0
dict for {tap net} $tap_nets {
    lassign [dict get $tap_at $tap] x y
    set aim [tap_aim $tap]
    set pad_delay 0.0
    for {set round 0} {$round < 12} {incr round} {
        lassign [tap_latency $tap] mean worst earliest
        if {![tap_in_group $tap]} {
            if {$mean >= $aim - $ordinary_tolerance} break
        } else {
            if {$mean >= $aim - $pad_tolerance && $earliest >= $aim - $early_tolerance} break
            if {$worst + $pad_delay > $aim + $late_tolerance} break
        }
        insert_buffer -buffer_cell $pad_master -load_pins [list [get_pins clk_tap_$tap/A]] \
            -location [list $x [expr {$y + 5.44 * ($round + 1)}]] \
            -buffer_name clk_pad_${tap}_$round -net_name clk_pad_${tap}_${round}_out
        incr pads
        estimate_parasitics -placement
        set pad_delay [expr {[lindex [tap_latency $tap] 0] - $mean}]
    }
    lassign [tap_latency $tap] mean worst earliest
    puts [format "cts: tap %-16s target %.3f aim %.3f mean %.3f earliest %.3f latest %.3f" \
        $tap [tap_target $tap] $aim $mean $earliest $worst]
}
puts "cts: $pads schedule pads"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Repair after the tree
# =============================================================================

repair_design -slew_margin 10 -cap_margin 10
repair_setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
dict for {tap net} $tap_nets {
    lassign [tap_latency $tap] mean worst
    puts [format "cts: tap %-12s mean %.3f latest %.3f" $tap $mean $worst]
}
report_stage_slack cts
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 6_cts
