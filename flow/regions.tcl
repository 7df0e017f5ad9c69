# =============================================================================
# regions.tcl
# West and east fences for the global placer
# =============================================================================

# Sourced by the scan stage after a first placement, and again by the
# global placement stage for the cells that scan added since. With the channels and
# the gap blocked, the placer still put the writer's stage registers and
# part of the reader east of the array, so their paths crossed it twice
# (run 15). Each unit is fenced to the region that the floorplan gives it;
# cells of no unit follow the registers that they drive, or else the cells
# that they connect to. The place stage
# removes the fences, so that repair and the clock tree are not bound.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set unit_region {
    u_writer       west
    u_reader       west
    u_row_table0   west
    u_row_table1   west
    u_schedule     west
    u_demapper     west
    u_compressor   west
    u_regs         west
    u_apb          west
    u_fifo         east
    u_read_mux     east
    u_decompressor east
}

# =============================================================================
# Region boxes
# =============================================================================

set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set region_box [dict create \
    west [list [$core xMin] [$core yMin] [expr {$west_edge - $halo}] [$core yMax]] \
    east [list [expr {$east_edge + $halo}] [$core yMin] [$core xMax] [$core yMax]]]

# =============================================================================
# Assignment
# =============================================================================

# Cells of a unit by name; every other movable cell by the regions of the
# cells on its nets, three rounds, and by its place where none has one
set side {}
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_region $unit]} {
        dict set side $inst [dict get $unit_region $unit]
    } else {
        lappend open $inst
    }
}

# Cells of no unit first follow the registers that they drive, through up
# to ten levels of logic. The banks' port registers count as west, since the
# writer and reader feed them. Voting by every net neighbour put parts of
# the writer's data path east of the array (run 22: a path to a bank's
# write-data register crossed the array five times at placement).
proc driven_side {inst side} {
    set votes [dict create west 0 east 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set load [$other getInst]
            if {[dict exists $side $load]} {
                dict incr votes [dict get $side $load]
            } elseif {[string match u_bank* [$load getName]]} {
                dict incr votes west
            }
        }
    }
    if {[dict get $votes west] == [dict get $votes east]} { return "" }
    return [expr {[dict get $votes west] > [dict get $votes east] ? "west" : "east"}]
}

for {set round 0} {$round < 10} {incr round} {
    foreach inst $open {
        if {[dict exists $side $inst]} continue
        set found [driven_side $inst $side]
        if {$found ne ""} { dict set side $inst $found }
    }
}

for {set round 0} {$round < 3} {incr round} {
    foreach inst $open {
        if {[dict exists $side $inst]} continue
        set votes [dict create west 0 east 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $side $neighbour]} {
                    dict incr votes [dict get $side $neighbour]
                }
            }
        }
        if {[dict get $votes west] != [dict get $votes east]} {
            dict set side $inst [expr {[dict get $votes west] > [dict get $votes east] ? "west" : "east"}]
        }
    }
}

# Unassigned cells go by the side of the column gap that they lie on
set middle [expr {($west_edge + $east_edge) / 2}]
foreach inst $open {
    if {[dict exists $side $inst]} continue
    dict set side $inst [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}]
}

# =============================================================================
# Shared cells
# =============================================================================

# A gate of no unit whose loads lie in both regions is cloned, and each copy
# drives the loads of its own region. Fenced to one side, such a gate takes
# the other side's paths across the array and back: in run 27, _54021_
# inverted bank 1's capture bit 14 for both the writer's merge and the read
# mux, was fenced east, and the merge into the banks' write data crossed
# the array twice (-1.517 ns at sign-off).
set clones 0
foreach inst $open {
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
    }
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue

    set own [dict get $side $inst]
    set other [expr {$own eq "west" ? "east" : "west"}]
    set moved {}
    set kept 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {![dict exists $side $load_inst]} continue
        if {[dict get $side $load_inst] eq $other} {
            lappend moved $load
        } else {
            incr kept
        }
    }
    if {[llength $moved] == 0 || $kept == 0} continue

    set name "[$inst getName]_$other"
    set copy [odb::dbInst_create $block $master $name]
    if {$copy eq "NULL"} { error "regions: cannot create $name" }
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || ![$iterm isInputSignal]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
    set copy_net [odb::dbNet_create $block ${name}_out]
    [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        $load disconnect
        $load connect $copy_net
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    dict set side $copy $other
    incr clones
}
puts "regions: $clones gates cloned for loads in both regions"

# =============================================================================
# Fences
# =============================================================================

foreach name {west east} {
    set group [$block findGroup ${name}_region]
    if {$group eq "NULL"} {
        set region [odb::dbRegion_create $block ${name}_region]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}[dict get $region_box $name]
        set group [odb::dbGroup_create $region ${name}_region]
    }
    set count 0
    dict for {inst placed} $side {
        if {$placed ne $name} continue
        $group addInst $inst
        incr count
    }
    puts "regions: $count cells fenced to the $name region"
}
