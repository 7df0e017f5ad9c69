# =============================================================================
# views.tcl
# Hand-off views of the routed block
# =============================================================================

# The model read-back runs in sta, which keeps this command in its namespace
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
    if {$item ni {lef netlist spef lib sdc check}} { error "views: unknown item $item in VIEW_WRITE" }
}
if {![llength $items]} { error "views: VIEW_WRITE names nothing to write" }
if {[llength [lsearch -all -inline -regexp $items {^(spef|lib|check)$}]] && ![dict exists $corner_libs $corner]} {
    error "views: VIEW_CORNER must be one of [dict keys $corner_libs], not '$corner'"
}
if {"sdc" in $items && $mode ni {func shift}} { error "views: VIEW_MODE must be func or shift, not '$mode'" }
if {("sdc" in $items || "check" in $items) && [llength $items] > 1} {
    error "views: sdc and check each run in a session of their own"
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

if {"check" ni $items} {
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

# The figures that the read-back compares: clock-to-output of out_valid, and
# setup of in_valid as seen from the port, with setup uncertainty left out
proc arc_figures {} {
    set figures {}
    foreach edge {rise fall} {
        set path [worst_path -${edge}_to out_valid]
        dict set figures out_valid_$edge [get_property [lindex [get_property $path points] end] arrival]

        set path [worst_path -${edge}_from in_valid]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set period [get_property [get_property $path endpoint_clock] period]
        dict set figures in_valid_$edge [expr {$period - [get_property $path slack] - $start}]
    }
    return [dict map {name value} $figures { format %.4f $value }]
}

proc worst_path {option port} {
    set paths [find_timing_paths $option [get_ports $port] -path_delay max]
    if {![llength $paths]} { error "views: no path $option $port" }
    return [lindex $paths 0]
}

# =============================================================================
# Timing model of one corner
# =============================================================================

# write_timing_model counts a clock port's driving cell into every arc, so
# the model is written from the functional SDC with the clock ports undriven
if {"lib" in $items} {
    set ::clock_tree_built 1
    set ::clock_ports_undriven 1
    read_sdc [file join $project_root constraints func.sdc]
    set_propagated_clock [all_clocks]
    annotate $corner 0

    report_checks -to [get_ports out_valid] -path_delay max -format full_clock_expanded -fields {slew cap input_pins}
    report_checks -from [get_ports in_valid] -path_delay max -format full_clock_expanded -fields {slew cap input_pins}

    set model [handoff_file _$corner.lib]
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # Flat figures for the read-back
    set_clock_uncertainty -setup 0 [all_clocks]
    set flat [arc_figures]

    set note "/*
 * $design at the $corner corner ([dict get $corner_libs $corner]), clock ports undriven.
 * Parasitics: [expr {$routed ? "extracted by OpenRCX with the kit's rules for the corner" : "estimated from placement"}].
 * Arcs carry none of the SDC's timing derates.
 * The SRAM $sram_master has a typical view only (TT 1.8 V 25 C),
 * so arcs through the SRAM are estimates at every corner.
 * Flat timing (ns): [join [lmap {name value} $flat {string cat "$name $value"}] {, }].
 */"
    set file [open $model]
    set text [read $file]
    close $file
    set file [open $model w]
    puts $file $note
    puts -nonewline $file $text
    close $file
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
# Model read-back (OpenSTA)
# =============================================================================

# OpenSTA links no Liberty cell as the top, so the model is placed in a
# wrapper module whose ports carry the same names and widths.
proc write_wrapper {cell file} {
    set widths {}
    set directions {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        dict set directions $name [sta::liberty_port_direction $port]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            set indices {}
            while {[$bits has_next]} {
                regexp {\[(\d+)\]$} [[$bits next] name] -> index
                lappend indices $index
            }
            $bits finish
            dict set widths $name [list [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
        } else {
            dict set widths $name {}
        }
    }
    $ports finish

    set declarations {}
    set connections {}
    dict for {name range} $widths {
        set direction [dict get $directions $name]
        if {$direction ni {input output}} { error "views: model port $name is $direction" }
        set bus [expr {[llength $range] ? "\[[join $range :]\] " : ""}]
        lappend declarations "  $direction $bus$name;"
        lappend connections "    .${name}(${name})"
    }
    puts $file "module ${::design}_model ([join [dict keys $widths] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $::design model (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
}

if {"check" in $items} {
    set model [handoff_file _$corner.lib]
    if {![file readable $model]} { error "views: cannot read $model" }

    set file [open $model]
    set text [read $file]
    close $file
    if {![regexp {^/\*.*arcs through the SRAM are estimates.*\*/\s*library} $text]} {
        error "views: $model has no header note on the SRAM estimates"
    }
    if {![regexp {Flat timing \(ns\): ([^\n]+)\.\n} $text -> listed]} {
        error "views: $model has no flat figures in its header"
    }
    set flat [string map {, {}} $listed]

    regexp {_(n?)(\d+)C_(\d)v(\d+)$} [dict get $corner_libs $corner] -> minus degrees volts hundredths
    set temperature [expr {[scan $degrees %d] * ($minus eq "n" ? -1 : 1)}]
    if {![regexp "nom_temperature +: $temperature\\.0;" $text] || ![regexp "nom_voltage +: $volts\\.$hundredths;" $text]} {
        error "views: $model was not written at the $corner corner ($temperature C, $volts.$hundredths V)"
    }

    read_liberty [file join $cell_lib_dir [dict get $corner_libs $corner].lib]
    read_liberty $model
    set cell [sta::find_liberty_cell $design]
    if {$cell eq "NULL"} { error "views: $model holds no cell $design" }
    set file [file tempfile wrapper .v]
    write_wrapper $cell $file
    close $file
    read_verilog $wrapper
    file delete $wrapper
    link_design ${design}_model

    # Drivers and loads as in the flat session, with the latency inside the
    # model propagated. The periods drop out of the figures.
    create_clock -name cell_clk -period 10 [get_ports cell_clk]
    create_clock -name fec_clk  -period 10 [get_ports fec_clk]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
    set_load 0.015 [all_outputs]
    set_input_delay  0 -clock cell_clk [get_ports in_valid]
    set_output_delay 0 -clock fec_clk  [get_ports out_valid]

    report_checks -to [get_ports out_valid] -path_delay max -fields {slew cap}
    report_checks -from [get_ports in_valid] -path_delay min_max -fields {slew cap}

    # The gaps are reported and not judged. The model leaves out the derates,
    # which act on a clock tree of several ns here.
    dict for {name value} [arc_figures] {
        set gap [expr {$value - [dict get $flat $name]}]
        puts [format "views: %-7s %-14s model %8.4f ns  flat %8.4f ns  gap %6.1f ps" \
            $corner $name $value [dict get $flat $name] [expr {$gap * 1000}]]
    }
    puts "views: $corner model read back"
}
