# =============================================================================
# schedule_paths.tcl
# Slack of each skew group's paths at ss
# =============================================================================
#
# openroad -no_init -exit scripts/schedule_paths.tcl, with CHECK_ODB set to
# the routed database and CHECK_SPEF to its slow-corner SPEF. SKEW_SCHEDULE
# names another schedule file, such as the one that a database was built
# with. The tables are written in reStructuredText.

proc ns {value} {
    format %.3f $value
}

# =============================================================================
# Database, slow corner and constraints
# =============================================================================

# read_spef only warns about a node that it cannot place, and times that net
# without it, so any warning stops the script
proc read_spef_clean {file} {
    utl::redirectStringBegin
    set failed [catch {read_spef -corner slow $file} message]
    set log [utl::redirectStringEnd]
    if {$failed} {
        set errors [regexp -all -line -inline {^\[ERROR.*$} $log]
        error "read_spef failed: [expr {[llength $errors] ? [lindex $errors 0] : $message}]"
    }
    set warnings [regexp -all -line -inline {^\[WARNING.*$} $log]
    if {[llength $warnings]} {
        error "read_spef gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }

    # A SPEF cut between two nets is read without a word, so every driver
    # with a load must be annotated. Tie cells and drivers without loads
    # (the macros' dout0, unused input ports) have no SPEF net.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::redirectStringEnd]
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[string first / $name] < 0} {
            set port [[ord::get_db_block] findBTerm $name]
            if {$port eq "NULL"} { lappend missing $name; continue }
            if {[$port getNet] eq "NULL"} continue
            set loads 0
            foreach iterm [[$port getNet] getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
        } else {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { lappend missing $name; continue }
            if {[string match *__conb_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} continue
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
        }
        if {$loads} { lappend missing $name }
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers without parasitics, e.g. [lindex $missing 0]"
    }
}

proc load {} {
    global cell_lib_dir sram_lib project_root
    foreach name {CHECK_ODB CHECK_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
        if {![file readable $::env($name)]} { error "cannot read $::env($name)" }
    }
    set root [file normalize [file join [file dirname [info script]] ..]]
    set schedule [file join $root flow skew_schedule.tcl]
    if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} { set schedule $::env(SKEW_SCHEDULE) }
    if {![file readable $schedule]} { error "cannot read $schedule" }

    set ::env(BUILD_DIR) [file dirname $::env(CHECK_ODB)]
    uplevel #0 [list source [file join $root flow setup.tcl]]
    read_db $::env(CHECK_ODB)

    define_corners slow
    read_liberty -corner slow [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
    read_liberty -corner slow $sram_lib
    read_spef_clean $::env(CHECK_SPEF)

    set ::test_controls_free 0
    set ::clock_tree_built 1
    read_sdc [file join $project_root constraints func.sdc]
    set_propagated_clock [all_clocks]
    uplevel #0 [list source $schedule]

    # cell_clk and pclk share no period, which every search repeats. Their
    # crossings are path delays, which the tables do not move.
    suppress_message STA 1010
    puts "schedule: $schedule"
}

# =============================================================================
# Kinds of path end
# =============================================================================

# Every instance that can start or end a path gets a kind: the macros and
# the port registers of the macro group, each other group, the remaining
# cell_clk registers, the registers of fec_clk and pclk, and the ports.
proc classify {} {
    global kind_of kind_group kinds latencies
    set kind_of {}
    set kind_group {}
    set latencies {}
    set grouped {}
    sta::worst_slack_cmd max

    foreach group [dict keys $::skew_groups] {
        set pins [lsort -unique [skew_group_sinks $group]]
        if {![llength $pins]} { error "group $group has no sinks" }
        foreach pin $pins {
            set inst [get_cells -of_objects $pin]
            set kind "$group registers"
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { set kind "$group macros" }
            if {![dict exists $grouped [get_full_name $inst]]} { dict lappend kind_of $kind $inst }
            dict set grouped [get_full_name $inst] 1
            dict set kind_group $kind $group
            set time [latency $pin]
            if {$time eq ""} { error "cell_clk does not reach [get_full_name $pin]" }
            dict lappend latencies $group $time
        }
    }

    foreach pin [all_registers -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[dict exists $grouped [get_full_name $inst]]} continue
        dict set grouped [get_full_name $inst] 1
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        dict lappend kind_of [expr {"cell_clk" in $clocks ? "cell_clk registers" : "fec_clk and pclk registers"}] $inst
    }
    dict set kind_group "cell_clk registers" ""
    dict set kind_group "fec_clk and pclk registers" ""
    dict set kind_group ports ""

    set kinds [dict keys $kind_of]
    lappend kinds ports
}

# As the clock-tree check measures it: the late arrival of the rising
# cell_clk edge
proc latency {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne "cell_clk" || [$start edge] ne "^"} { return "" }
    sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]
}

proc members {kind side} {
    if {$kind eq "ports"} {
        return [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    }
    dict get $::kind_of $kind
}

# =============================================================================
# Worst paths and the offset
# =============================================================================

# The offset is removed analytically. set_clock_latency on a sink pin of a
# propagated clock replaces the tree's latency with an ideal one instead of
# adding to it, so each path's slack is moved by the offset instead: a
# capture at the group comes earlier (setup loses it, hold gains it) and a
# launch from it comes earlier (setup gains it, hold loses it). Path delays
# do not move, since every set_max_delay in the constraints ignores clock
# latency.
#
# Every endpoint's worst path from one kind to another is taken, as
# {class check slack moved path}. Scan data (SCD, SCE and scan_out) and
# reset release get classes of their own, since they would hide the
# functional paths of a class.
proc paths {from to group offset} {
    set found {}
    set shift 0.0
    if {[dict get $::kind_group $from] eq $group} { set shift [expr {$shift + $offset}] }
    if {[dict get $::kind_group $to] eq $group}   { set shift [expr {$shift - $offset}] }
    foreach check {max min} {
        set ends [find_timing_paths -from [members $from from] -to [members $to to] \
                      -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_unconstrained]} continue
            set slack [sta::time_sta_ui [$end slack]]
            set moved $slack
            if {![$end is_path_delay]} {
                set moved [expr {$check eq "max" ? $slack + $shift : $slack - $shift}]
            }
            set pin [$end pin]
            if {[$pin port_name] in {SCD SCE} || [string match scan_out* [get_full_name $pin]]} {
                set class "scan data"
            } elseif {[$end check_role] in {recovery removal}} {
                set class "reset release"
            } else {
                set class [class_name $from $to]
            }
            set start [get_full_name [[[$end path] start_path] pin]]
            lappend found [list $class $check $slack $moved "$start to [get_full_name $pin]"]
        }
    }
    return $found
}

set class_names {
    {macro_clock registers}  {macro_clock macros}      {address and write registers into the macro}
    {macro_clock macros}     {read_capture registers}  {macro to read capture, half cycle}
    {read_capture registers} {cell_clk registers}      {capture to mux}
    {loop registers}         {loop registers}          {arbitration loop}
    {cell_clk registers}     {macro_clock registers}   {reader and writer into the port registers}
    {loop registers}         {macro_clock registers}   {loop to read address}
    {macro_clock registers}  {read_capture registers}  {read enable to capture enable}
    {read_capture registers} {read_capture registers}  {capture enable to capture data}
    {read_capture registers} {macro_clock registers}   {capture to write data (merge)}
    {cell_clk registers}     {loop registers}          {into the loop}
    {loop registers}         {cell_clk registers}      {out of the loop}
}

proc class_name {from to} {
    foreach {start end name} $::class_names {
        if {$start eq $from && $end eq $to} { return $name }
    }
    return "$from to $to"
}

proc class_order {class} {
    set names [lmap {start end name} $::class_names {set name}]
    set index [lsearch -exact $names $class]
    if {$index >= 0} { return [format "0 %03d" $index] }
    if {$class in {"scan data" "reset release"}} { return "2 $class" }
    return "1 $class"
}

# =============================================================================
# Tables
# =============================================================================

proc group_table {group} {
    global kinds kind_group latencies
    set target [skew_group_target $group]
    set offset [expr {$target - $::ordinary_target}]
    set times [dict get $latencies $group]

    set pairs {}
    foreach kind [dict keys [dict filter $kind_group value $group]] {
        foreach other $kinds { lappend pairs [list $other $kind] [list $kind $other] }
    }

    # Worst slack and worst moved slack of each class and check
    set slacks {}
    set moved_slacks {}
    set texts {}
    foreach pair [lsort -unique $pairs] {
        foreach path [paths {*}$pair $group $offset] {
            lassign $path class check slack moved text
            set key [list $class $check]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
                dict set texts $key $text
            }
            if {![dict exists $moved_slacks $key] || $moved < [dict get $moved_slacks $key]} {
                dict set moved_slacks $key $moved
            }
        }
    }
    set classes [lsort -unique [lmap key [dict keys $slacks] {lindex $key 0}]]
    if {![llength $classes]} { error "no timed path starts or ends at group $group" }
    set classes [lsort -command {apply {{a b} {string compare [class_order $a] [class_order $b]}}} $classes]

    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set ruler [format "   %s %s %s %s %s" [string repeat = 52] {*}[lrepeat 4 [string repeat = 9]]]
    set line  "   %-52s %-9s %-9s %-9s %-9s"
    puts ""
    puts [format ".. table:: %s, target %.2f ns, offset %+.2f ns, %d sinks at %s to %s ns" \
              $group $target $offset [llength $times] [ns $low] [ns $high]]
    puts ""
    puts $ruler
    puts [format $line "path class" setup setup hold hold]
    puts [format $line "" "" without "" without]
    puts $ruler
    set notes {}
    foreach class $classes {
        set row [list $class]
        foreach check {max min} {
            set key [list $class $check]
            if {![dict exists $slacks $key]} { lappend row - -; continue }
            lappend row [ns [dict get $slacks $key]] [ns [dict get $moved_slacks $key]]
            lappend notes "[expr {$check eq "max" ? "setup" : "hold"}] $class: [dict get $texts $key]"
        }
        puts [format $line {*}$row]
    }
    puts $ruler
    puts ""
    foreach note $notes { puts "worst $note" }
}

# =============================================================================
# Main
# =============================================================================

if {[catch {
    load
    classify
    puts [format "ordinary target %.2f ns, slack in ns at ss with the built tree and without the group's offset" $::ordinary_target]
    foreach group [dict keys $::skew_groups] { group_table $group }
} message]} {
    puts "FAIL schedule_paths could not run: $message"
    exit 1
}
puts "schedule_paths: [dict size $::skew_groups] groups reported"
exit 0
