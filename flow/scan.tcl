# =============================================================================
# scan.tcl
# Scan flop replacement and chain stitching
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_pdn
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Scan flops
# =============================================================================

# Plain flop to scan flop of the same function and drive, or drive 1
proc scan_master {name} {
    global db
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_([0-9]+)$} $name -> enable kind drive]} { return "" }
    set base [expr {$enable eq "e" ? "sky130_fd_sc_hd__se$kind" : "sky130_fd_sc_hd__s$kind"}]
    foreach candidate [list ${base}_$drive ${base}_1] {
        set master [$db findMaster $candidate]
        if {$master ne "NULL"} { return $master }
    }
    error "scan: no scan flop for $name"
}

# Execute_dft_plan is not used: it mixes clock edges within a chain and adds
# no lockup latch. Each flop is rebuilt under its own name, so that the
# equivalence proof still matches registers by name.
set replaced 0
foreach inst [$block getInsts] {
    set master [scan_master [[$inst getMaster] getName]]
    if {$master eq ""} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} { error "scan: [$master getName] has no pin $pin for $name" }
        $iterm connect $net
    }
    incr replaced
}
global_connect
puts "scan: $replaced flops replaced"

# =============================================================================
# Chain split
# =============================================================================

proc is_scan {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

set total 0
foreach clock {cell_clk fec_clk pclk} {
    set flops($clock) {}
    foreach inst [get_cells -quiet [all_registers -clock $clock -cells]] {
        set dbinst [sta::sta_to_db_inst $inst]
        if {[is_scan $dbinst]} { lappend flops($clock) $dbinst }
    }
    incr total [llength $flops($clock)]
}
if {$total != $replaced} {
    error "scan: $replaced scan flops, but $total lie in the three clock domains"
}

# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest, so chain counts follow the flop counts. The SDC
# times each scan bit against its chain's clock, so its list must agree.
foreach clock {cell_clk fec_clk pclk} { set chains($clock) 1 }
for {set given 3} {$given < $scan_chains} {incr given} {
    set longest cell_clk
    foreach clock {fec_clk pclk} {
        if {[llength $flops($clock)] * $chains($longest) > [llength $flops($longest)] * $chains($clock)} { set longest $clock }
    }
    incr chains($longest)
}
foreach clock {cell_clk fec_clk pclk} {
    set listed [llength [lsearch -all $::scan_chain_clocks $clock]]
    puts "scan: $clock has [llength $flops($clock)] flops and $chains($clock) chains"
    if {$listed != $chains($clock)} {
        error "scan: func.sdc gives $clock $listed chains, the flop counts give $chains($clock)"
    }
}

# =============================================================================
# Order by location
# =============================================================================

# A full wirelength-driven placement, so that chains are stitched by where
# the flops will lie. Ordered by the initial placement only, the chains took
# a quarter of the placed wirelength and global routing overflowed.
source [file join [file dirname [info script]] port_registers.tcl]
global_placement -density $place_density
source [file join [file dirname [info script]] regions.tcl]
global_placement -density $place_density

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage, data or reset, must not end a chain
proc crossing_stage {inst clock} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
    }
    foreach pin [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] ni {scan_en test_mode}} { return 1 }
            continue
        }
        set source [sta::sta_to_db_inst [$pin instance]]
        if {[is_scan $source] && [lsearch -exact $::flops($clock) $source] < 0} { return 1 }
    }
    return 0
}

set band [expr {round(40.0 * $dbu)}]
set chain_of_clock {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict lappend chain_of_clock [lindex $::scan_chain_clocks $chain] $chain
}

foreach clock {cell_clk fec_clk pclk} {
    # Falling-edge flops shift first, so that each flop takes one bit a cycle
    set falling {}
    set rising {}
    foreach inst $flops($clock) {
        lassign [centre $inst] x y
        set entry [list $inst $x $y]
        if {[$inst findITerm CLK_N] ne "NULL"} { lappend falling $entry } else { lappend rising $entry }
    }
    set ordered [lsort -integer -index 1 $rising]
    set count [llength [dict get $chain_of_clock $clock]]
    set size [expr {int(ceil(double([llength $ordered]) / $count))}]

    set index 0
    foreach chain [dict get $chain_of_clock $clock] {
        # Vertical slab, walked in horizontal bands of alternating direction
        set slab [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set keyed {}
        foreach entry $slab {
            lassign $entry inst x y
            set row [expr {$y / $band}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set members [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
        if {$index == 0 && [llength $falling]} {
            set members [concat [lmap entry $falling {lindex $entry 0}] $members]
        }

        set last [expr {[llength $members] - 1}]
        while {$last >= 0 && [crossing_stage [lindex $members $last] $clock]} { incr last -1 }
        if {$last < 0} { error "scan: every flop of chain $chain is a crossing stage" }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
        set order($chain) $members
        incr index
    }
}

# =============================================================================
# Stitching
# =============================================================================

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# Removes a driver left without loads, and whatever fed only it
proc sweep {net} {
    global block
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { sweep $input }
    }
}

set enable [port_net scan_en]
set buffer_master [$db findMaster $scan_out_buffer]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order($chain) {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied off in the RTL; its tie and port buffer are replaced
    set out [port_net scan_out\[$chain\]]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
            $iterm disconnect
            odb::dbInst_destroy $driver
            foreach input $inputs { if {$input ne "NULL"} { sweep $input } }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    puts [format "scan: chain %d on %s, %d flops, ends at %s" $chain [lindex $::scan_chain_clocks $chain] \
        [llength $order($chain)] [[lindex $order($chain) end] getName]]
}

# =============================================================================
# High-fanout trees
# =============================================================================

# repair_design re-reduces the parasitics of a net on every load it moves,
# so a net of thousands of loads (scan_en, the synchronized resets) took it
# hours. Such nets get a buffer tree by location here, which it then sizes.
proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} { return 1 }
    }
    return 0
}

proc split_by_location {loads count} {
    set keyed [lmap iterm $loads {list $iterm {*}[centre [$iterm getInst]]}]
    set slabs [expr {max(1, int(ceil(sqrt($count))))}]
    set per_slab [expr {int(ceil(double([llength $keyed]) / $slabs))}]
    set per_group [expr {int(ceil(double([llength $keyed]) / $count))}]
    set groups {}
    set current {}
    set sorted [lsort -integer -index 1 $keyed]
    for {set start 0} {$start < [llength $sorted]} {incr start $per_slab} {
        set slab [lsort -integer -index 2 [lrange $sorted $start [expr {$start + $per_slab - 1}]]]
        foreach entry $slab {
            lappend current [lindex $entry 0]
            if {[llength $current] >= $per_group} { lappend groups $current; set current {} }
        }
    }
    if {[llength $current]} { lappend groups $current }
    return $groups
}

proc build_tree {net} {
    global block db tree_fanout tree_buffer
    set master [$db findMaster $tree_buffer]
    set level 0
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $tree_fanout} break
        set groups [split_by_location $loads [expr {int(ceil(double([llength $loads]) / $tree_fanout))}]]
        set index 0
        foreach group $groups {
            # Buffer and net names differ, as Verilog requires
            set name "[$net getName]_tree${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            foreach iterm $group { $iterm disconnect; $iterm connect $output }
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            set x 0
            set y 0
            foreach iterm $group { lassign [centre [$iterm getInst]] cx cy; incr x $cx; incr y $cy }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        incr level
    }
    return $level
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [clock_net $net]} continue
    if {[llength [$net getITerms]] > $tree_threshold} {
        set loads [llength [$net getITerms]]
        puts "scan: [$net getName] has $loads loads, [build_tree $net] levels of buffers"
    }
}
global_connect

save_stage 4_scan
