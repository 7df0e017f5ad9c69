# =============================================================================
# check_floorplan.tcl
# Floorplan, pin, macro and scan targets on a database
# =============================================================================
#
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_ODB set to
# the database and CHECK_STAGE to floorplan, scan or place.

set failures 0
set passes 0

proc result {name ok detail} {
    global failures passes
    if {$ok} { incr passes } else { incr failures }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc side_of {box outline} {
    set distances [list \
        west  [expr {abs([$box xMin] - [$outline xMin])}] \
        east  [expr {abs([$outline xMax] - [$box xMax])}] \
        south [expr {abs([$box yMin] - [$outline yMin])}] \
        north [expr {abs([$outline yMax] - [$box yMax])}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
    }
    return $best
}

# =============================================================================
# Settings and database
# =============================================================================

proc load {} {
    global stage
    foreach name {CHECK_ODB CHECK_STAGE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    set stage $::env(CHECK_STAGE)
    if {$stage ni {floorplan scan place}} { error "CHECK_STAGE is $stage, not floorplan, scan or place" }
    if {![file readable $::env(CHECK_ODB)]} { error "cannot read $::env(CHECK_ODB)" }

    set ::env(BUILD_DIR) [file dirname $::env(CHECK_ODB)]
    uplevel #0 [list source [file join [file dirname [info script]] .. flow setup.tcl]]
    read_db $::env(CHECK_ODB)
}

proc check_settings {} {
    global core_utilization core_aspect_ratio max_routing_layer channel_width column_gap scan_chains macro_halo
    result settings/utilization [expr {$core_utilization == 0.46}] "flow target $core_utilization"
    result settings/aspect_ratio [expr {$core_aspect_ratio == 1.5}] "flow target $core_aspect_ratio"
    result settings/routing_layer [expr {$max_routing_layer eq "met4"}] "flow top signal layer $max_routing_layer"
    result settings/channels [expr {$channel_width >= 60.0 && abs($column_gap - 100.0) <= 20.0}] \
        "channels $channel_width um, column gap $column_gap um"
    result settings/scan_chains [expr {$scan_chains == 8}] "$scan_chains chains"
    result settings/halo [expr {$macro_halo >= 2.0}] "$macro_halo um"
}

# =============================================================================
# Outline and utilization
# =============================================================================

proc check_outline {} {
    global stage core_utilization
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width  [um [$core dx]]
    set height [um [$core dy]]
    set ratio [expr {$width / $height}]
    result outline/aspect_ratio [expr {abs($ratio - 1.5) <= 0.01}] [format "core %.2f x %.2f um, ratio %.4f" $width $height $ratio]

    # Outline fixed at RTL freeze
    set die [$block getDieArea]
    set frozen [expr {abs($width - 2938.02) < 0.01 && abs($height - 1958.4) < 0.01 \
        && abs([um [$die dx]] - 2960.1) < 0.01 && abs([um [$die dy]] - 1980.16) < 0.01}]
    result outline/frozen $frozen [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $width $height]

    set macros 0.0
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            set cells [expr {$cells + $area}]
        }
    }

    # Later stages add scan, ports and repair, so the synthesized area
    # recorded by the floorplan stage is the measure there.
    set recorded [odb::dbDoubleProperty_find $block synth_cell_area]
    if {$recorded eq "NULL"} {
        result outline/utilization 0 "the database has no synth_cell_area property"
        return
    }
    set synthesized [$recorded getValue]
    if {$stage eq "floorplan" && abs($synthesized - $cells) > 0.01} {
        result outline/synth_area 0 [format "recorded %.1f um2, netlist %.1f um2" $synthesized $cells]
    }
    set utilization [expr {($synthesized + $macros) / ($width * $height)}]
    result outline/utilization [expr {abs($utilization - 0.46) <= 0.005}] \
        [format "%.2f%% of the core, synthesized cells %.0f um2 and macros %.0f um2" [expr {100 * $utilization}] $synthesized $macros]
    if {$stage ne "floorplan"} {
        puts [format "note current cell area %.0f um2, utilization %.2f%%" $cells [expr {100 * ($cells + $macros) / ($width * $height)}]]
    }
}

# =============================================================================
# Macro array
# =============================================================================

proc check_macros {} {
    global sram_master macro_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} { lappend banks $inst }
    }
    set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
    set names [lmap inst $banks {$inst getName}]
    set expected [lmap bank {0 1 2 3 4 5 6 7} {string cat u_bank $bank .u_sram}]
    result macros/instances [expr {$names eq $expected}] "[llength $banks] of $sram_master"
    if {$names ne $expected} return

    # Bank b is in column b / 4 and row b % 4 from the southwest
    set misplaced {}
    set sides {}
    foreach inst $banks bank {0 1 2 3 4 5 6 7} {
        set column [expr {$bank / 4}]
        set row    [expr {$bank % 4}]
        set box [$inst getBBox]
        set gap_side   [expr {$column == 0 ? "east" : "west"}]
        set outer_side [expr {$column == 0 ? "west" : "east"}]
        set read_side  [expr {$row % 2 == 0 ? "north" : "south"}]
        set write_side [expr {$row % 2 == 0 ? "south" : "north"}]
        set wanted [list addr1\[2\] $gap_side addr1\[6\] $gap_side csb1 $gap_side \
                         dout1\[0\] $read_side clk1 $read_side din0\[0\] $write_side addr0\[0\] $write_side \
                         addr0\[8\] $outer_side csb0 $outer_side clk0 $outer_side]
        foreach {pin side} $wanted {
            set found [side_of [[$inst findITerm $pin] getBBox] $box]
            if {$found ne $side} { lappend sides "[$inst getName]/$pin $found, not $side" }
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} { lappend misplaced "[$inst getName] rotated ([$inst getOrient])" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misplaced "[$inst getName] is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend misplaced "[$inst getName] leaves the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} { lappend misplaced "[$inst getName] off the manufacturing grid" }
        set boxes($column,$row) $box
    }
    result macros/pin_sides [expr {![llength $sides]}] [expr {[llength $sides] ? [join $sides "; "] : "port-1 address to the gap, read and write sides paired"}]
    result macros/legal [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced "; "] : "inside the core, unrotated, fixed"}]

    # Channels, column gap and outer margins
    set channels {}
    for {set row 0} {$row < 3} {incr row} {
        foreach column {0 1} {
            lappend channels [um [expr {[$boxes($column,[expr {$row + 1}]) yMin] - [$boxes($column,$row) yMax]}]]
        }
    }
    set gaps {}
    for {set row 0} {$row < 4} {incr row} {
        lappend gaps [um [expr {[$boxes(1,$row) xMin] - [$boxes(0,$row) xMax]}]]
    }
    set channel [tcl::mathfunc::min {*}$channels]
    set gap_low [tcl::mathfunc::min {*}$gaps]
    set gap_high [tcl::mathfunc::max {*}$gaps]
    result macros/channels [expr {$channel >= 60.0}] [format "narrowest channel %.2f um" $channel]
    result macros/column_gap [expr {$gap_low >= 80.0 && $gap_high <= 120.0}] [format "column gap %.2f to %.2f um" $gap_low $gap_high]
    set margins [list \
        [um [expr {[$boxes(0,0) xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$boxes(1,0) xMax]}]] \
        [um [expr {[$boxes(0,0) yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$boxes(0,3) yMax]}]]]
    result macros/margins [expr {[tcl::mathfunc::min {*}$margins] >= 20.0}] \
        [format "west %.1f, east %.1f, south %.1f, north %.1f um" {*}$margins]

    # Keep-outs: every macro has its halo and no row reaches into it
    set missing {}
    foreach inst $banks {
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] < round($macro_halo * [$block getDbUnitsPerMicron])} {
            lappend missing "[$inst getName] has no halo of $macro_halo um"
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - [$halo xMin]}]
        set y0 [expr {[$box yMin] - [$halo yMin]}]
        set x1 [expr {[$box xMax] + [$halo xMax]}]
        set y1 [expr {[$box yMax] + [$halo yMax]}]
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
                lappend missing "row [$row getName] enters the keep-out of [$inst getName]"
                break
            }
        }
        set keepout([$inst getName]) [list $x0 $y0 $x1 $y1]
    }
    result macros/keep_outs [expr {![llength $missing]}] [expr {[llength $missing] ? [join [lrange $missing 0 4] "; "] : "halo and cut rows on all eight"}]
    return [array get keepout]
}

proc check_cells_outside {keepouts} {
    set block [ord::get_db_block]
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict for {name area} $keepouts {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend inside "[$inst getName] in the keep-out of $name"
            }
        }
    }
    result macros/cells_outside [expr {![llength $inside]}] [expr {[llength $inside] ? "[llength $inside] cells, e.g. [lindex $inside 0]" : "no cell in a keep-out"}]
}

# =============================================================================
# Pins and layers
# =============================================================================

proc pin_group {name} {
    switch -regexp -- $name {
        {^(cell_clk|cell_rst_n)$}        { return southwest }
        {^(fec_clk|fec_rst_n)$}          { return east }
        {^(pclk|presetn)$}               { return north }
        {^in_}                           { return west }
        {^out_}                          { return east }
        {^(paddr|psel|penable|pwrite|pwdata|pstrb|pprot|prdata|pready|pslverr|irq)} { return north }
        {^(scan_|test_mode)}             { return south }
        default                          { return unknown }
    }
}

proc check_pins {} {
    global max_routing_layer
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set wrong {}
    set high {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set name [$bterm getName]
        set group [pin_group $name]
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $top} { lappend high "$name on [$layer getName]" }
                set side [side_of $box $die]
                if {$group eq "southwest"} {
                    set near [expr {[um [expr {[$box xMin] - [$die xMin]}]] + [um [expr {[$box yMin] - [$die yMin]}]]}]
                    if {$side ni {west south} || $near > 150.0} { lappend wrong "$name at $side, [format %.0f $near] um from the corner" }
                } elseif {$side ne $group} {
                    lappend wrong "$name on the $side edge, not $group"
                }
            }
        }
    }
    result pins/sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : "$count signal pins on their edges"}]
    result pins/layers [expr {![llength $high]}] [expr {[llength $high] ? [join [lrange $high 0 5] "; "] : "every pin on $max_routing_layer or below"}]
}

proc check_wires {} {
    global max_routing_layer
    set block [ord::get_db_block]
    set top [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
    set high {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { lappend high [$net getName]; break }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend high [$net getName]; break }
            }
        }
    }
    result routing/signal_layers [expr {![llength $high]}] [expr {[llength $high] ? "[llength $high] nets above $max_routing_layer, e.g. [lindex $high 0]" : "no signal wire above $max_routing_layer"}]
}

# =============================================================================
# Scan chains
# =============================================================================

# Walks back through buffers, inverters and clock gates to the clock port
proc clock_port {iterm} {
    for {set step 0} {$step < 200} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# The flop or port behind a scan input, past any hold buffers
proc scan_source {iterm} {
    for {set step 0} {$step < 50} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return [list flop $inst] }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return [list other $inst] }
    }
    return ""
}

proc check_scan {} {
    global scan_chains
    set block [ord::get_db_block]

    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        } elseif {[string match *__df* [$master getName]] || [string match *__edf* [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
    result scan/replaced [expr {![llength $plain] && [llength $flops]}] \
        [expr {[llength $plain] ? "[llength $plain] flops without scan, e.g. [lindex $plain 0]" : "[llength $flops] scan flops"}]

    set per_domain {}
    foreach inst $flops {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
        set domain([$inst getName]) [clock_port $clock]
        dict incr per_domain $domain([$inst getName])
    }

    set problems {}
    set stitched 0
    set chains_of {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm scan_out\[$chain\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend problems "scan_out\[$chain\] missing"; continue }
        set driver ""
        foreach candidate [[$bterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { lappend problems "scan_out\[$chain\] undriven"; continue }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] eq "NULL"} {
            set source [scan_source [$inst findITerm A]]
            if {[lindex $source 0] ne "flop"} { lappend problems "scan_out\[$chain\] is not driven by a chain"; continue }
            set inst [lindex $source 1]
        }

        set last $inst
        set domains {}
        set length 0
        while 1 {
            incr length
            dict set domains $domain([$inst getName]) 1
            set source [scan_source [$inst findITerm SCD]]
            if {[lindex $source 0] eq "flop"} {
                set inst [lindex $source 1]
                if {$length > [llength $flops]} { lappend problems "chain $chain loops"; break }
                continue
            }
            if {$source ne [list port scan_in\[$chain\]]} { lappend problems "chain $chain starts at $source, not scan_in\[$chain\]" }
            break
        }
        incr stitched $length
        if {[dict size $domains] != 1} { lappend problems "chain $chain crosses [join [dict keys $domains] {, }]" }
        set clock [lindex [dict keys $domains] 0]
        dict lappend chains_of $clock $chain

        # A synchronizer's first stage is fed from another domain, or from a
        # raw reset pin when it synchronizes a reset.
        set source [scan_source [$last findITerm D]]
        if {[lindex $source 0] eq "flop" && $domain([[lindex $source 1] getName]) ne $clock} {
            lappend problems "chain $chain ends on [$last getName], fed from $domain([[lindex $source 1] getName])"
        }
        foreach pin {RESET_B SET_B} {
            set iterm [$last findITerm $pin]
            if {$iterm ne "NULL" && [lindex [scan_source $iterm] 0] eq "port"} {
                lappend problems "chain $chain ends on [$last getName], a reset synchronizer stage"
            }
        }
        puts [format "note chain %d: %s, %d flops, last %s" $chain $clock $length [$last getName]]
    }
    result scan/chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$scan_chains chains, none crossing a domain or ending on a crossing"}]
    result scan/coverage [expr {$stitched == [llength $flops]}] "$stitched of [llength $flops] scan flops stitched"

    # One chain a domain, then each further chain to the longest chains
    set expected {}
    dict for {clock count} $per_domain { dict set expected $clock 1 }
    for {set given [dict size $expected]} {$given < $scan_chains} {incr given} {
        set longest ""
        dict for {clock count} $per_domain {
            if {$longest eq "" || $count * [dict get $expected $longest] > [dict get $per_domain $longest] * [dict get $expected $clock]} {
                set longest $clock
            }
        }
        dict incr expected $longest
    }
    set mismatch {}
    dict for {clock count} $expected {
        set actual [expr {[dict exists $chains_of $clock] ? [llength [dict get $chains_of $clock]] : 0}]
        if {$actual != $count} { lappend mismatch "$clock has $actual chains, expected $count for [dict get $per_domain $clock] flops" }
    }
    result scan/split [expr {![llength $mismatch]}] [expr {[llength $mismatch] ? [join $mismatch "; "] : [join [lmap {c n} $expected {string cat $c " " $n}] ", "]}]
}

# =============================================================================
# Main
# =============================================================================

if {[catch {
    load
    check_settings
    check_outline
    set keepouts [check_macros]
    if {$stage eq "place"} { check_cells_outside $keepouts }
    check_pins
    check_wires
    if {$stage ne "floorplan"} { check_scan }
} message]} {
    puts "FAIL check_floorplan could not run: $message"
    puts "$passes passed, [expr {$failures + 1}] failed"
    exit 1
}

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
