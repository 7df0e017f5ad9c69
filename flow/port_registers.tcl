# =============================================================================
# port_registers.tcl
# Bank port registers placed in front of their macro pins
# =============================================================================

# Sourced by the scan stage once the scan flops are in. Each register that
# drives or captures a macro pin, and the inverter between a register and a
# select pin, is put just outside the macro edge in front of that pin and
# fixed. Placement blockages then keep all other logic out of the channels
# and margins beside the macros, which are the only routes across the
# array, for as long as the global placer runs. Left to the placer, capture flops sat on the far side of
# their macro and the read mux and the writer's merge filled the write
# channel, whose nets then crossed the macros (run 15).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch  [[[lindex [$block getRows] 0] getSite] getHeight]

# Side of the macro that a pin lies on
proc pin_side {macro_box pin_box} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$macro_box xMin]}] \
        east  [expr {[$macro_box xMax] - $x}] \
        south [expr {$y - [$macro_box yMin]}] \
        north [expr {[$macro_box yMax] - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
    }
    list $best $x $y
}

# The register behind a macro input, through at most one inverter or buffer
proc pin_cells {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    if {[$iterm getIoType] eq "OUTPUT"} {
        set cells {}
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$sink isInputSignal] && [[$inst getMaster] isSequential]} { lappend cells $inst }
        }
        return $cells
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} { return [list $inst] }
        if {[regexp {__(inv|clkinv|buf|clkbuf)_[0-9]+$} [$master getName]]} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set inner [$input getNet]
                if {$inner eq "NULL"} continue
                foreach source [$inner getITerms] {
                    if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
                        return [list $inst [$source getInst]]
                    }
                }
            }
            return [list $inst]
        }
    }
    return {}
}

# =============================================================================
# Placement in front of each pin
# =============================================================================

# Occupied sites, keyed by row height and site index, so that cells in
# front of close pins are set side by side or stacked outward
array set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set taken([$box yMin],[expr {$x / $site_width}]) 1
    }
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    return "NULL"
}

proc free_x {row x width reach} {
    global taken site_width
    set box [$row getBBox]
    set y [$box yMin]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
    set sites [expr {($width + $site_width - 1) / $site_width}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            set first [expr {$candidate / $site_width}]
            set clear 1
            for {set site $first} {$site < $first + $sites} {incr site} {
                if {[info exists taken($y,$site)]} { set clear 0; break }
            }
            if {$clear} {
                for {set site $first} {$site < $first + $sites} {incr site} { set taken($y,$site) 1 }
                return $candidate
            }
        }
    }
    return ""
}

# A register stands over its pin, so a row is searched sideways by at most
# half a register before the next row out is tried. The registers are wider
# than the pin pitch (sedfxtp_1 13.8 um against 12.2 um on dout1), and
# searched sideways without a limit they drifted 1.5 um per bit along the
# row, 38 um at dout1[31] of each bank in run 21.
proc place_in_front {inst macro_box side x y} {
    global site_width
    set width [[$inst getMaster] getWidth]
    set near [expr {($width / $site_width + 1) / 2}]
    if {[try_in_front $inst $macro_box $side $x $y $near]} { return 1 }
    if {[try_in_front $inst $macro_box $side $x $y 400]} { return 1 }
    error "port_registers: no room in front of the macro for [$inst getName]"
}

proc try_in_front {inst macro_box side x y reach} {
    global macro_halo dbu row_pitch
    set halo [expr {round($macro_halo * $dbu)}]
    set width [[$inst getMaster] getWidth]
    for {set depth 0} {$depth < 12} {incr depth} {
        switch $side {
            north { set row_y [expr {[$macro_box yMax] + $halo + $depth * $row_pitch}]; set want_x [expr {$x - $width / 2}] }
            south { set row_y [expr {[$macro_box yMin] - $halo - ($depth + 1) * $row_pitch + 1}]; set want_x [expr {$x - $width / 2}] }
            west  { set row_y $y; set want_x [expr {[$macro_box xMin] - $halo - $width - $depth * 4 * $width}] }
            east  { set row_y $y; set want_x [expr {[$macro_box xMax] + $halo + $depth * 4 * $width}] }
        }
        set row [row_at $want_x $row_y]
        if {$row eq "NULL"} continue
        set box [$row getBBox]
        # A row that reaches into the halo is not in front of the macro
        if {$side eq "north" && [$box yMin] < [$macro_box yMax] + $halo} { set row [row_at $want_x [expr {$row_y + $row_pitch}]] }
        if {$side eq "south" && [$box yMax] > [$macro_box yMin] - $halo} { set row [row_at $want_x [expr {$row_y - $row_pitch}]] }
        if {$row eq "NULL"} continue
        set placed_x [free_x $row $want_x $width $reach]
        if {$placed_x eq ""} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $placed_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        return 1
    }
    return 0
}

set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} continue
        set cells [pin_cells $iterm]
        if {![llength $cells]} continue
        lassign [pin_side $macro_box [$iterm getBBox]] side x y
        foreach inst $cells {
            if {[$inst getPlacementStatus] eq "FIRM"} continue
            place_in_front $inst $macro_box $side $x $y
            incr placed
        }
    }
}
if {$placed < 8 * 80} { error "port_registers: only $placed cells placed in front of the macros" }
puts "port_registers: $placed cells fixed in front of their macro pins"

# =============================================================================
# Channels and margins
# =============================================================================

# The global placer takes no notice of soft blockages, so these are hard.
# The place stage removes them, so that repair and the clock tree can still
# put buffers there. Each covers one macro's width across the channel or
# margin. The column gap is blocked over the core's height too: with logic
# there, its vertical tracks overflowed beside the middle rows (run 15).
set blocked 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
foreach box $macros {
    set x0 [$box xMin]
    set x1 [$box xMax]
    set below [$core yMin]
    set above [$core yMax]
    foreach other $macros {
        if {[$other xMin] != $x0} continue
        if {[$other yMax] <= [$box yMin]} { set below [expr {max($below, [$other yMax])}] }
        if {[$other yMin] >= [$box yMax]} { set above [expr {min($above, [$other yMin])}] }
    }
    foreach {y0 y1} [list $below [$box yMin] [$box yMax] $above] {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        incr blocked
    }
}
set gap_x0 [$core xMax]
set gap_x1 [$core xMin]
# The array's own middle, since the array sits east of the core's centre
set array_x0 [$core xMax]
set array_x1 [$core xMin]
foreach box $macros {
    set array_x0 [expr {min($array_x0, [$box xMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
}
set middle [expr {($array_x0 + $array_x1) / 2}]
foreach box $macros {
    if {[$box xMax] < $middle} { set gap_x0 [expr {min($gap_x0, [$box xMax])}] }
    if {[$box xMin] > $middle} { set gap_x1 [expr {max($gap_x1, [$box xMin])}] }
}
odb::dbBlockage_create $block $gap_x0 [$core yMin] $gap_x1 [$core yMax]
incr blocked
puts "port_registers: $blocked blockages over the channels, margins and column gap"
