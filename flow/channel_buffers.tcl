# =============================================================================
# channel_buffers.tcl
# Nets across the macro array split at the channel ends
# =============================================================================

# Sourced by the place stage ahead of repair. Repair and the placer see a
# net as a Steiner tree over its pins, which runs straight across a macro
# whenever its pins lie in two channels. Repair then put its buffers in the
# wrong channel, and global routing could only cross the macros (run 14).
# Every net whose pins span a macro is cut here into nets that each lie in
# one channel or in one of the three open columns (west region, column gap,
# east region): a buffer sits on the channel's centre line where it meets a
# column, and carries the loads on that side.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set junction_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set junction_clearance [expr {round(($macro_halo + 12.0) * $dbu)}]

# =============================================================================
# Array geometry
# =============================================================================

set macro_boxes {}
set column_edges {}
set row_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend column_edges [list [$box xMin] [$box xMax]]
    lappend row_edges [list [$box yMin] [$box yMax]]
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set row_edges    [lsort -unique -integer -index 0 $row_edges]
if {[llength $column_edges] != 2} { error "channel_buffers: [llength $column_edges] macro columns, expected 2" }
lassign $column_edges west_column east_column

# Channel centre lines and free heights, from the south margin to the
# north margin
set centres {}
set heights {}
set below [$core yMin]
set halo [expr {round($macro_halo * $dbu)}]
foreach row $row_edges {
    lappend centres [expr {([lindex $row 0] + $below) / 2}]
    lappend heights [expr {[lindex $row 0] - $below - ($below == [$core yMin] ? 1 : 2) * $halo}]
    set below [lindex $row 1]
}
lappend centres [expr {([$core yMax] + $below) / 2}]
lappend heights [expr {[$core yMax] - $below - $halo}]

# Junction x of each open column
array set column_x [list \
    west [expr {[lindex $west_column 0] - $junction_clearance}] \
    gap  [expr {([lindex $west_column 1] + [lindex $east_column 0]) / 2}] \
    east [expr {[lindex $east_column 1] + $junction_clearance}]]

# Channel index of a height: the number of macro rows below it. A pin on a
# macro's top or bottom edge counts to the channel that it faces.
proc channel_of {y} {
    global row_edges
    set index 0
    foreach row $row_edges {
        if {$y > ([lindex $row 0] + [lindex $row 1]) / 2} { incr index }
    }
    return $index
}

# Zone of a point: an open column (west, gap, east), or a channel within
# one macro column (channel index and w or e)
proc zone_of {x y} {
    global west_column east_column macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set edge [lindex [lsort -real -index 1 [list \
            [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
            [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]] 0 0]
        if {$edge eq "west"} { set x [expr {$x0 - 1}] }
        if {$edge eq "east"} { set x [expr {$x1 + 1}] }
        break
    }
    if {$x < [lindex $west_column 0]} { return west }
    if {$x > [lindex $east_column 1]} { return east }
    if {$x > [lindex $west_column 1] && $x < [lindex $east_column 0]} { return gap }
    set side [expr {$x <= [lindex $west_column 1] ? "w" : "e"}]
    return "[channel_of $y]$side"
}

# Open columns beside a channel segment, nearest first for a column
proc segment_columns {segment} {
    if {[string index $segment end] eq "w"} { return {west gap} }
    return {gap east}
}

proc is_column {zone} { expr {$zone in {west gap east}} }

# =============================================================================
# Pins and spans
# =============================================================================

# A macro pin's shape can reach well inside the macro, and the global
# placer leaves some cells overlapping one. Both count at the point of the
# nearest macro edge, where the pin is met or the cell is legalized.
proc term_xy {term} {
    global macro_boxes
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set edge [lindex [lsort -real -index 1 [list \
            [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
            [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]] 0 0]
        switch $edge {
            west  { set x $x0 }
            east  { set x $x1 }
            south { set y $y0 }
            north { set y $y1 }
        }
        break
    }
    list $x $y
}

proc net_terms {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
    }
    list $driver $loads
}

# A net is left alone when the box around its pins clears every macro
proc spans_macro {terms} {
    global macro_boxes
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [term_xy $term] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        # Pins on a macro edge lie just inside it
        set margin 2000
        if {$x0 < $mx1 - $margin && $mx0 + $margin < $x1 && $y0 < $my1 - $margin && $my0 + $margin < $y1} { return 1 }
    }
    return 0
}

proc skipped {net} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
        if {[[[$iterm getInst] getMaster] isBlock] && [string match clk* [[$iterm getMTerm] getName]]} { return 1 }
    }
    return 0
}

# =============================================================================
# Junction buffers
# =============================================================================

set junctions 0

proc junction {net loads column channel} {
    global block junction_master junctions column_x centres
    set name [format "channel_buf_%d" $junctions]
    set buffer [odb::dbInst_create $block $junction_master $name]
    set output [odb::dbNet_create $block [format "channel_net_%d" $junctions]]
    incr junctions
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    lassign [junction_spot $column $channel] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The junctions at one channel end are spread over its free height in eight
# tracks, so that their wires do not all converge on one point. In the
# column gap they take seven places 8 um apart. At the west and east ends
# they take columns 12 um apart going outward, as many as they need, so
# that a junction has 65 um2, three times a buf_4. An end's junctions stay
# within the channel's height, since a junction above or below it would
# make its net span a macro again. The earlier outward columns, six 8 um
# apart and used again in turn, put the 138 junctions at the west end of
# the write channel, with the buffers that repair added to them, into 12.5
# um bins filled to 94 to 107% from x = 886 to 948 um (run 36), where both
# of its detailed routes and the ECO's antenna round left their last
# markers.
set outward_pitch [expr {12 * $dbu}]
array set spot_count {}
proc junction_spot {column channel} {
    global spot_count column_x centres heights dbu outward_pitch
    set key $column,$channel
    if {![info exists spot_count($key)]} { set spot_count($key) 0 }
    set count $spot_count($key)
    incr spot_count($key)
    set step [expr {[lindex $heights $channel] * 0.8 / 8}]
    set y [expr {round([lindex $centres $channel] + (($count % 8) - 3.5) * $step)}]
    switch $column {
        west { set x [expr {$column_x(west) - ($count / 8) * $outward_pitch}] }
        east { set x [expr {$column_x(east) + ($count / 8) * $outward_pitch}] }
        gap  { set x [expr {$column_x(gap) + (($count / 8) % 2 ? 1 : -1) * ((($count / 16) % 4) * 8 * $dbu)}] }
    }
    list $x $y
}

# The channel whose centre line is nearest to a height
proc nearest_channel {y} {
    global centres
    set best 0
    for {set index 1} {$index < [llength $centres]} {incr index} {
        if {abs($y - [lindex $centres $index]) < abs($y - [lindex $centres $best])} { set best $index }
    }
    return $best
}

proc split_net {net} {
    global column_x centres
    lassign [net_terms $net] driver loads
    if {$driver eq "" || ![llength $loads]} return
    if {![spans_macro [concat [list $driver] $loads]]} return

    lassign [term_xy $driver] driver_x driver_y
    set driver_zone [zone_of $driver_x $driver_y]

    # Driver in a channel: every load outside that channel segment moves to
    # a junction at the end of the segment that gives it the shorter path.
    # One end for all of them, chosen by their mean, sent the read data of
    # each bank to the column gap and back along its channel to the read
    # mux, since its merge loads lie in the west region (run 31: 128 nets).
    if {![is_column $driver_zone]} {
        lassign [segment_columns $driver_zone] first second
        array unset ends
        foreach load $loads {
            lassign [term_xy $load] x y
            if {[zone_of $x $y] eq $driver_zone} continue
            set via_first [expr {abs($driver_x - $column_x($first)) + abs($x - $column_x($first))}]
            set via_second [expr {abs($driver_x - $column_x($second)) + abs($x - $column_x($second))}]
            lappend ends([expr {$via_first <= $via_second ? $first : $second}]) $load
        }
        foreach column [lsort [array names ends]] {
            junction $net $ends($column) $column [string range $driver_zone 0 end-1]
        }
        return
    }

    # Driver in an open column: loads in channel segments get a junction at
    # the segment's end in this column where there is one, else at its
    # other end; loads in other columns get a pair of junctions along the
    # channel nearest the driver.
    array unset groups
    foreach load $loads {
        lassign [term_xy $load] x y
        set zone [zone_of $x $y]
        if {$zone eq $driver_zone} continue
        lappend groups($zone) $load
    }
    array unset remote
    foreach zone [array names groups] {
        if {[is_column $zone]} {
            lappend remote($zone) {*}$groups($zone)
            continue
        }
        set channel [string range $zone 0 end-1]
        set columns [segment_columns $zone]
        if {$driver_zone in $columns} {
            junction $net $groups($zone) $driver_zone $channel
        } else {
            set column [lindex $columns [expr {$driver_zone eq "west" ? 0 : 1}]]
            set buffer [junction $net $groups($zone) $column $channel]
            lappend remote($column) [$buffer findITerm A]
        }
    }
    if {![array size remote]} return
    set channel [nearest_channel $driver_y]
    set trunk [junction $net [concat {*}[lmap zone [array names remote] {set remote($zone)}]] $driver_zone $channel]
    set trunk_net [[$trunk findITerm X] getNet]
    foreach zone [array names remote] {
        junction $trunk_net $remote($zone) $zone $channel
    }
}

# =============================================================================
# All nets
# =============================================================================

# Junction nets are split again where their loads still lie beyond a macro
set checked 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set before $junctions
    foreach net [$block getNets] {
        if {[skipped $net]} continue
        if {$pass == 1} { incr checked }
        split_net $net
    }
    if {$junctions == $before} break
}
global_connect

# Every net made here lies in one channel or one column by construction;
# the count of nets that still span a macro is the check.
set spanning 0
foreach net [$block getNets] {
    if {[skipped $net]} continue
    lassign [net_terms $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    if {[spans_macro [concat [list $driver] $loads]]} { incr spanning }
}
puts "channel_buffers: $checked nets checked, $junctions junction buffers, $spanning nets still across a macro"
