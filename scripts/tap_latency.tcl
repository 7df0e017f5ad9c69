# =============================================================================
# tap_latency.tcl
# cell_clk latency at ss of every sink of the scheduled groups, with the
# tree tap that clocks it: on a database's placement estimate or on a SPEF.
# One line a sink: sink GROUP TAP PIN LATENCY_NS
#   TAP_ODB=... TAP_SPEF=estimate|FILE TAP_OUT=... openroad -no_init -exit scripts/tap_latency.tcl
# scripts/tap_calibration.py compares two such dumps.
# =============================================================================
foreach name {TAP_ODB TAP_SPEF TAP_OUT} {
    if {![info exists ::env($name)]} { error "tap_latency: $name is not set" }
}
set ::env(BUILD_DIR) [file dirname $::env(TAP_ODB)]
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(TAP_ODB)
define_corners slow
read_liberty -corner slow [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty -corner slow $sram_lib
if {$::env(TAP_SPEF) eq "estimate"} {
    set_parasitics_model
    estimate_parasitics -placement
} else {
    read_spef -corner slow $::env(TAP_SPEF)
}
set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]
set_propagated_clock [all_clocks]
source [file join $project_root flow skew_schedule.tcl]
sta::worst_slack_cmd max

set out [open $::env(TAP_OUT) w]
set count 0
foreach group [dict keys $skew_groups] {
    foreach pin [lsort -unique [skew_group_sinks $group]] {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} { error "tap_latency: no clock arrival at [get_full_name $pin]" }
        set start [$path start_path]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
        set tap ""
        foreach step [$path pins] {
            if {[regexp {^clk_tap_(.+)/X$} [get_full_name $step] -> name]} { set tap $name }
        }
        if {$tap eq ""} { error "tap_latency: no tap on the clock path of [get_full_name $pin]" }
        puts $out [list sink $group $tap [get_full_name $pin] [format %.4f $latency]]
        incr count
    }
}
close $out
puts "tap_latency: $count sinks written to $::env(TAP_OUT)"
