# =============================================================================
# views.tcl
# Hand-off views of the routed block
# =============================================================================

# The margin session runs in sta, which keeps this command in its namespace
if {[info commands set_thread_count] eq ""} { interp alias {} set_thread_count {} sta::set_thread_count }

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]

# =============================================================================
# Options
# =============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

if {[env_or VIEW_THREADS ""] ne ""} { set_thread_count $::env(VIEW_THREADS) }

set stage       [env_or VIEW_STAGE 9_final]
set items       [env_or VIEW_WRITE ""]
set corner      [env_or VIEW_CORNER ""]
set mode        [env_or VIEW_MODE ""]
set handoff_dir [file join $build_dir handoff]

set corner_libs {
    slow    sky130_fd_sc_hd__ss_100C_1v60
    fast    sky130_fd_sc_hd__ff_n40C_1v95
    typical sky130_fd_sc_hd__tt_025C_1v80
}

foreach item $items {
    if {$item ni {lef netlist spef lib sdc margin}} { error "views: unknown item $item in VIEW_WRITE" }
}
if {![llength $items]} { error "views: VIEW_WRITE names nothing to write" }
if {[llength [lsearch -all -inline -regexp $items {^(spef|lib|margin)$}]] && ![dict exists $corner_libs $corner]} {
    error "views: VIEW_CORNER must be one of [dict keys $corner_libs], not '$corner'"
}
if {"sdc" in $items && $mode ni {func shift}} { error "views: VIEW_MODE must be func or shift, not '$mode'" }
if {("sdc" in $items || "margin" in $items) && [llength $items] > 1} {
    error "views: sdc and margin each run in a session of their own"
}

file mkdir $handoff_dir

proc handoff_file {suffix} {
    return [file join $::handoff_dir $::design$suffix]
}

# =============================================================================
# Database
# =============================================================================

proc has_routing {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

if {"margin" ni $items} {
    read_db [file join $build_dir $stage.odb]
    set block [ord::get_db_block]
    set routed [has_routing $block]
    if {!$routed && $stage eq "9_final"} { error "views: $stage has no signal wires" }
}

# =============================================================================
# Abstract and netlists
# =============================================================================

# Signal routing stops at met4, so met5 carries only the supply straps. They
# are the pins, and the cover on met5 is removed so that the top can reach them.
if {"lef" in $items} {
    set lef [handoff_file .lef]
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set obstructions [string range $text $start end]
    if {$start < 0 || [regsub {\n +LAYER met5 ;\n +RECT [^;]+;} $obstructions {} obstructions] != 1} {
        error "views: $lef has no single met5 cover to remove"
    }
    set file [open $lef w]
    puts -nonewline $file [string range $text 0 $start-1]$obstructions
    close $file
}

# Fill, taps and decaps have no signal pins and stay out of the logical netlist
if {"netlist" in $items} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} continue
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
    puts "views: netlist leaves out [join [lsort $physical] {, }]"
    write_verilog -remove_cells $physical [handoff_file .v]
    write_verilog -include_pwr_gnd [handoff_file _pg.v]
}

# =============================================================================
# Parasitics of one corner
# =============================================================================

# Each corner is extracted with the kit's rules for that corner.
# The SDC needs the parasitics for its port budgets, but the port loads it
# sets are timed without wire until the parasitics are read once more.
# Placement estimates serve only to try the views on an unrouted stage, and
# are not read back from their SPEF, whose Steiner nodes OpenSTA rejects.
proc annotate {corners write} {
    global routed stage
    if {!$routed} {
        puts "views: WARNING $stage has no routing, so its parasitics are estimated from placement and not extracted"
        set_parasitics_model
        if {$write} {
            estimate_parasitics -placement -spef_file [handoff_file _[lindex $corners 0].spef]
        } else {
            estimate_parasitics -placement
        }
        return
    }
    if {$write} {
        extract_corner [lindex $corners 0] [handoff_file _[lindex $corners 0].spef]
    }
    foreach corner $corners {
        read_spef -corner $corner [handoff_file _$corner.spef]
    }
}

if {"spef" in $items || "lib" in $items} {
    define_corners $corner
    read_liberty -corner $corner [file join $cell_lib_dir [dict get $corner_libs $corner].lib]
    read_liberty -corner $corner $sram_lib
    annotate $corner [expr {"spef" in $items}]
}

# =============================================================================
# Timing model of one corner, as written
# =============================================================================

# write_timing_model counts a clock port's driving cell into every arc, so
# the model is written from the functional SDC with the clock ports undriven.
# It leaves out the SDC's derates, and the margin session adds them.
if {"lib" in $items} {
    set ::clock_tree_built 1
    set ::clock_ports_undriven 1
    read_sdc [file join $project_root constraints func.sdc]
    set_propagated_clock [all_clocks]
    annotate $corner 0

    file mkdir [file join $build_dir timing_model]
    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $build_dir timing_model ${design}_$corner.lib]
}

# =============================================================================
# Constraints of one mode
# =============================================================================

# The SDC is written from a session so that the port budgets are resolved
# against the built tree at both corners and need no helper scripts
if {"sdc" in $items} {
    read_corners
    annotate {slow fast} 0
    set ::clock_tree_built 1
    read_sdc [file join $project_root constraints $mode.sdc]
    set_propagated_clock [all_clocks]
    annotate {slow fast} 0
    write_sdc -no_timestamp [handoff_file _$mode.sdc]
}

# =============================================================================
# Derate margins (OpenSTA)
# =============================================================================

# Each port's arcs are moved by the gap between the written model and flat
# timing of the routed block with sign-off's derates, plus a guard, where the
# model is the optimistic one. The late view keeps the late clock-to-output
# for max paths, and the early view the early one for min paths. The
# constraint arcs are the same in both.
set guard 0.005

proc shift_values {line offset} {
    if {![regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} { return $line }
    set shifted [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $offset}] }]
    return $head[join $shifted ,]$tail
}

proc margined_model {text offsets view} {
    set lines {}
    set pin ""
    set related ""
    set kind ""
    set table ""
    set values 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set kind ""
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        if {[regexp {timing_type : (\w+)} $line -> type]} {
            set kind [expr {$type eq "rising_edge" ? $view : [string map {_rising ""} $type]}]
        }
        if {[regexp {^\s*(\w+)\(\w*\) \{} $line -> group]} {
            set table [expr {$group in {rise_constraint fall_constraint cell_rise cell_fall} ? $group : ""}]
        }
        if {[string match *values(* $line]} { set values 1 }
        if {$table ne "" && $values} {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            set key [list $pin $related $kind $edge]
            if {[dict exists $offsets $key]} { set line [shift_values $line [dict get $offsets $key]] }
        }
        if {[string match *)\;* $line]} { set values 0 }
        if {[regexp {^\s*\}} $line]} { set table "" }
        lappend lines $line
    }
    return [join $lines \n]
}

if {"margin" in $items} {
    set ::model_figures_only 1
    source [file join $project_root scripts check_timing_model.tcl]

    set raw [file join $build_dir timing_model ${design}_$corner.lib]
    set work [file join $build_dir timing_model ${design}_$corner]
    set flat [measure flat $corner $work.flat]
    set model [dict get [measure model $corner $work.model MODEL_CLOCKS=$work.flat MODEL_LIB=$raw MODEL_EARLY=] figures]

    # Offsets on the tables, in the direction that makes each figure worse
    set offsets {}
    set largest {setup 0 hold 0 late 0 early 0}
    dict for {key value} [dict get $flat figures] {
        if {![dict exists $model $key]} continue
        set kind [lindex $key 2]
        set margin [expr {max(0.0, [gap $kind $value [dict get $model $key]] + $guard)}]
        dict set offsets $key [expr {$kind eq "early" ? -$margin : $margin}]
        if {$margin > [dict get $largest $kind]} { dict set largest $kind $margin }
    }

    set file [open $raw]
    set text [read $file]
    close $file
    if {[regexp {timing_type : (setup|hold)_falling|timing_type : falling_edge} $text]} {
        error "views: $raw has arcs on a falling clock edge, which the margins do not cover"
    }
    foreach view {late early} {
        set name [expr {$view eq "late" ? "${design}_$corner.lib" : "${design}_${corner}_early.lib"}]
        set other [expr {$view eq "late" ? "${design}_${corner}_early.lib, read with -min," : "${design}_$corner.lib, read with -max,"}]
        set file [open [file join $handoff_dir $name] w]
        puts $file "/*
 * $design at the $corner corner ([dict get $corner_libs $corner]), $view view.
 * Written from the routed block with parasitics extracted by OpenRCX for the
 * corner and the clock ports undriven. The arcs carry sign-off's derates
 * (5 % on cells and wires, 10 % on the SRAM) as a margin on each port,
 * measured against flat timing of the block: up to [format %.3f [dict get $largest setup]] ns on setup,
 * [format %.3f [dict get $largest hold]] ns on hold, [format %.3f [dict get $largest late]] ns on the late and [format %.3f [dict get $largest early]] ns on the early
 * clock-to-output. This view serves [expr {$view eq "late" ? "max" : "min"}] paths, $other
 * the [expr {$view eq "late" ? "min" : "max"}] paths. The SRAM $sram_master has a typical
 * view only (TT 1.8 V 25 C), so figures through it are estimates.
 * Ports through the SRAM: [expr {[llength [dict get $flat sram]] ? [join [dict get $flat sram] {, }] : "none"}].
 */"
        puts -nonewline $file [margined_model $text $offsets $view]
        close $file
    }
    file delete $work.flat $work.model
    puts "views: $corner model margined, largest [join [lmap {kind value} $largest {format "%s %.3f ns" $kind $value}] {, }]"
}
