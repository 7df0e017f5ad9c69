# =============================================================================
# rc_check.tcl
# Estimated against extracted timing at ss
# =============================================================================

# RC_CHECK_ODB is the database. RC_CHECK_PARASITICS is a slow-corner SPEF, or
# placement or global_routing for an estimate with RC_CHECK_MODEL set to
# platform (the platform's setRC.tcl) or fitted (set_parasitics_model).
# RC_CHECK_REFERENCE is a folder for the worst endpoints and the worst slew
# pins of the extraction, which its run writes and the estimate runs read,
# so that every model is read at the same pins.

foreach name {RC_CHECK_ODB RC_CHECK_PARASITICS RC_CHECK_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "rc_check: $name is not set" }
}
set ::env(BUILD_DIR) [file dirname [file normalize $::env(RC_CHECK_ODB)]]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RC_CHECK_ODB)
read_corners

# =============================================================================
# Parasitics
# =============================================================================

set parasitics $::env(RC_CHECK_PARASITICS)
if {$parasitics in {placement global_routing}} {
    set model [expr {[info exists ::env(RC_CHECK_MODEL)] ? $::env(RC_CHECK_MODEL) : ""}]
    switch $model {
        platform {
            source [file join $platform_dir setRC.tcl]
            set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
        }
        fitted  { set_parasitics_model }
        default { error "rc_check: RC_CHECK_MODEL must be platform or fitted, not '$model'" }
    }
    estimate_parasitics -$parasitics
    set label "$parasitics estimate, $model RC"
} else {
    if {![file readable $parasitics]} { error "rc_check: cannot read $parasitics" }
    utl::redirectStringBegin
    read_spef -corner slow $parasitics
    set warnings [regexp -all -line -inline {^\[WARNING.*$} [utl::redirectStringEnd]]
    if {[llength $warnings]} { error "rc_check: read_spef warned: [lindex $warnings 0]" }
    set label "extracted, [file tail $parasitics]"
}

# Functional mode as sign-off reads it
set ::test_controls_free 0
set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]
set_propagated_clock [all_clocks]
source [file join $project_root flow skew_schedule.tcl]

puts "rc_check: $label"

set estimated [expr {$parasitics in {placement global_routing}}]
set reference $::env(RC_CHECK_REFERENCE)
file mkdir $reference

proc reference_list {file script} {
    if {![file exists $file]} {
        if {$::estimated} { error "rc_check: $file must come from an extraction run" }
        set channel [open $file w]
        puts $channel [join [uplevel 1 $script] \n]
        close $channel
    }
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# =============================================================================
# Setup slack
# =============================================================================

foreach clock {cell_clk fec_clk pclk} {
    set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow -path_delay max]
    set slack [expr {[llength $path] ? [format "%.3f ns" [get_property [lindex $path 0] slack]] : "none"}]
    puts [format "rc_check: setup %-9s %s" $clock $slack]
}

set endpoints [reference_list [file join $reference endpoints.txt] {
    lmap path [find_timing_paths -path_group cell_clk -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -corner slow -path_delay max] {
        get_full_name [get_property $path endpoint]
    }
}]
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    set path [expr {$pin eq "" ? "" : [find_timing_paths -to $pin -group_path_count 1 -corner slow -path_delay max]}]
    set slack [expr {[llength $path] ? [format "%.3f ns" [get_property [lindex $path 0] slack]] : "absent"}]
    puts [format "rc_check: endpoint %-48s %s" $name $slack]
}

# =============================================================================
# Clock latency
# =============================================================================

proc latency {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne "cell_clk" || [$start edge] ne "^"} { return "" }
    sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]
}

sta::worst_slack_cmd max
set latencies {}
foreach pin [all_registers -clock_pins] {
    set time [latency $pin]
    if {$time ne ""} { dict set latencies [get_full_name $pin] $time }
}
foreach pin [get_pins -quiet u_bank*.u_sram/clk0] {
    set time [latency $pin]
    if {$time ne ""} { dict set latencies [get_full_name $pin] $time }
}

foreach group [dict keys $::skew_groups] {
    set times {}
    foreach pin [skew_group_sinks $group] {
        set name [get_full_name $pin]
        if {[dict exists $latencies $name]} { lappend times [dict get $latencies $name] }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "rc_check: group %-12s %4d sinks  min %.3f  mean %.3f  max %.3f ns" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
set all [dict values $latencies]
puts [format "rc_check: all cell_clk sinks %d  min %.3f  mean %.3f  max %.3f ns" [llength $all] \
    [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]]
foreach {name time} [lrange [lsort -real -decreasing -stride 2 -index 1 $latencies] 0 9] {
    puts [format "rc_check: latest sink %-48s %.3f ns" $name $time]
}

# =============================================================================
# Slew
# =============================================================================

set worst_pins [reference_list [file join $reference slew_pins.txt] {
    set slews {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "DIODE"} { continue }
        set slew [get_property $pin slew_max]
        if {$slew ne ""} { lappend slews [get_full_name $pin] $slew }
    }
    lmap {name slew} [lrange [lsort -real -decreasing -unique -stride 2 -index 1 $slews] 0 39] { set name }
}]
foreach name $worst_pins {
    set pin [get_pins -quiet $name]
    set slew [expr {$pin eq "" ? "absent" : [format "%.3f ns" [get_property $pin slew_max]]}]
    puts [format "rc_check: slew %-48s %s" $name $slew]
}
