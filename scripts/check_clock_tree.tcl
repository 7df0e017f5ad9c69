# =============================================================================
# check_clock_tree.tcl
# cell_clk latency, skew groups and skew at ss
# =============================================================================
#
# openroad -no_init -exit scripts/check_clock_tree.tcl, with CHECK_ODB set to
# the routed database and CHECK_SPEF to its slow-corner SPEF.
#
# CHECK_SPEF=estimate takes parasitics from the placement instead. It serves
# only to try the script on a database without wires, and never signs off.

# Requirements, kept apart from the schedule's own names
set group_limit     0.25
set others_limit    0.80
set insertion_limit 4.00

set failures 0
set passes 0

proc result {name ok detail} {
    global failures passes
    if {$ok} { incr passes } else { incr failures }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc ns {values} {
    lmap value $values {format %.3f $value}
}

# =============================================================================
# Database, slow corner and constraints
# =============================================================================

# read_spef only warns about a node that it cannot place, and times that net
# without the missing part, so any warning fails the check. A node named like
# an instance pin (a net and its driver sharing a name) is one such case.
proc read_spef_clean {file} {
    utl::redirectStringBegin
    set failed [catch {read_spef -corner slow $file} message]
    set log [utl::redirectStringEnd]
    if {$failed} { error "read_spef: $message" }
    set warnings [regexp -all -line -inline {^\[WARNING.*$} $log]
    if {[llength $warnings]} {
        error "read_spef gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc load {} {
    global estimated cell_lib_dir sram_lib project_root
    foreach name {CHECK_ODB CHECK_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    if {![file readable $::env(CHECK_ODB)]} { error "cannot read $::env(CHECK_ODB)" }
    set estimated [expr {$::env(CHECK_SPEF) eq "estimate"}]
    if {!$estimated && ![file readable $::env(CHECK_SPEF)]} { error "cannot read $::env(CHECK_SPEF)" }

    set ::env(BUILD_DIR) [file dirname $::env(CHECK_ODB)]
    uplevel #0 [list source [file join [file dirname [info script]] .. flow setup.tcl]]
    set_thread_count 4
    read_db $::env(CHECK_ODB)

    define_corners slow
    read_liberty -corner slow [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
    read_liberty -corner slow $sram_lib

    if {$estimated} {
        set_parasitics_model
        estimate_parasitics -placement
    } else {
        read_spef_clean $::env(CHECK_SPEF)
    }

    # Functional mode as at sign-off, so test_controls_free stays unset.
    # With clock_tree_built set, the SDC takes its port budgets from the tree.
    set ::clock_tree_built 1
    read_sdc [file join $project_root constraints func.sdc]
    set_propagated_clock [all_clocks]
    uplevel #0 [list source [file join $project_root flow skew_schedule.tcl]]
}

proc check_schedule {} {
    global group_limit others_limit insertion_limit
    set loose {}
    foreach {name limit} [list skew_window $group_limit other_window $others_limit latency_limit $insertion_limit] {
        if {[set ::$name] > $limit} { lappend loose "$name [set ::$name] over $limit" }
    }
    if {$::skew_clock ne "cell_clk"} { lappend loose "clock $::skew_clock" }
    result schedule/limits [expr {![llength $loose]}] \
        [expr {[llength $loose] ? [join $loose "; "] : "window $::skew_window, others $::other_window, limit $::latency_limit ns"}]
}

# =============================================================================
# Sinks and latency
# =============================================================================

# Register clock pins and macro clock pins, as {cell_clk sinks} {unclocked}.
# Clock gates have no sequential model, so all_registers leaves them out, and
# a macro whose clock has only setup checks is added from its pins.
proc clock_sinks {} {
    sta::worst_slack_cmd max
    set pins [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"]
        }
    }
    set sinks {}
    set unclocked {}
    foreach pin $pins {
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {![llength $clocks]} {
            dict set unclocked [get_full_name $pin] 1
        } elseif {"cell_clk" in $clocks} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    list $sinks [dict keys $unclocked]
}

# The late arrival of the rising cell_clk edge, as setup timing at ss sees
# it. Empty where cell_clk does not arrive.
proc latency {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne "cell_clk" || [$start edge] ne "^"} { return "" }
    sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]
}

proc unannotated {pins} {
    global estimated
    if {$estimated} { return {} }
    set scene [sta::cmd_scene]
    set missing {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
            if {![sta::parasitics_annotated $pin $scene]} { dict set missing [get_full_name $pin] 1 }
        }
    }
    dict keys $missing
}

proc measure {sinks unclocked} {
    set latencies {}
    set unreached $unclocked
    set drivers {}
    dict for {name pin} $sinks {
        set time [latency $pin]
        if {$time eq ""} { lappend unreached $name; continue }
        dict set latencies $name $time
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        foreach step [$path pins] { dict set drivers [get_full_name $step] $step }
    }
    result sinks/arrival [expr {![llength $unreached] && [dict size $latencies]}] \
        [expr {[llength $unreached] ? "[llength $unreached] register clock pins without a clock or a rising cell_clk edge, e.g. [lindex $unreached 0]" : "[dict size $latencies] cell_clk sinks, every register clocked"}]

    set missing [unannotated [dict values $drivers]]
    if {!$::estimated} {
        result sinks/parasitics [expr {![llength $missing]}] \
            [expr {[llength $missing] ? "[llength $missing] tree nets without SPEF, e.g. [lindex $missing 0]" : "every tree net annotated"}]
    }
    return $latencies
}

# =============================================================================
# Groups, insertion delay and skew
# =============================================================================

proc check_groups {latencies} {
    global group_limit
    set grouped {}
    foreach group [dict keys $::skew_groups] {
        set target [skew_group_target $group]
        if {[catch {skew_group_sinks $group} pins]} {
            result group/$group 0 $pins
            continue
        }
        set times {}
        set strays {}
        foreach pin [lsort -unique $pins] {
            set name [get_full_name $pin]
            if {![dict exists $latencies $name]} { lappend strays $name; continue }
            lappend times [dict get $latencies $name]
            dict set grouped $name $group
        }
        if {[llength $strays] || ![llength $times]} {
            result group/$group 0 "[llength $strays] pins are no measured cell_clk sink, e.g. [lindex $strays 0]"
            continue
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set worst [expr {max($high - $target, $target - $low)}]
        result group/$group [expr {$worst <= $group_limit}] \
            [format "%d sinks, %s to %s ns, worst %s ns from %s" [llength $times] {*}[ns [list $low $high $worst]] $target]
    }
    return $grouped
}

proc check_tree {latencies grouped} {
    global insertion_limit others_limit
    set all [dict values $latencies]
    lassign [lsort -real -decreasing -stride 2 -index 1 $latencies] deepest insertion
    result tree/insertion [expr {$insertion <= $insertion_limit}] \
        [format "%s ns at %s, shortest %s ns" [ns $insertion] $deepest [ns [tcl::mathfunc::min {*}$all]]]

    set others [dict values [dict filter $latencies script {name time} {expr {![dict exists $grouped $name]}}]]
    if {![llength $others]} {
        result tree/skew_others 0 "no cell_clk sink outside the groups"
        return
    }
    set low  [tcl::mathfunc::min {*}$others]
    set high [tcl::mathfunc::max {*}$others]
    result tree/skew_others [expr {$high - $low <= $others_limit}] \
        [format "%s ns over %d sinks, %s to %s ns" [ns [expr {$high - $low}]] [llength $others] {*}[ns [list $low $high]]]
}

# =============================================================================
# Main
# =============================================================================

if {[catch {
    load
    check_schedule
    set latencies [measure {*}[clock_sinks]]
    set grouped [check_groups $latencies]
    check_tree $latencies $grouped
} message]} {
    puts "FAIL check_clock_tree could not run: $message"
    exit 1
}

if {$failures} {
    puts "FAIL check_clock_tree: $failures of [expr {$passes + $failures}] missed"
    exit 1
}
if {$estimated} {
    puts "PASS check_clock_tree on estimated parasitics, not a sign-off result"
} else {
    puts "PASS check_clock_tree: $passes of $passes met"
}
exit 0
