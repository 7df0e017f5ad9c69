# =============================================================================
# check_hold_area.tcl
# Hold buffer area against standard-cell area
# =============================================================================
#
# openroad -no_init -exit scripts/check_hold_area.tcl, with CHECK_ODB set to
# the database.

set hold_limit 8.0

# repair_timing -hold names every cell it inserts hold<n>, a buffer or a
# delay cell alike. Other delay cells set clock latency and are not counted:
# the tree stage's schedule pads (clk_pad_*) and CTS delay buffers
# (delaybuf_*).
proc hold_buffer {name} {
    regexp {^hold[0-9]+$} [lindex [split $name /] end]
}

# Standard-cell area is every non-macro instance with a signal pin, other than
# antenna diodes. Taps, fill and decap (LEF class CORE in this kit) have
# supply pins only, so they drop out and the ratio does not move with fill.
proc logic_cell {master} {
    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

proc um2 {master} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {[$master getWidth] / $micron * [$master getHeight] / $micron}
}

if {[catch {
    if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} { error "CHECK_ODB is not set" }
    if {![file readable $::env(CHECK_ODB)]} { error "cannot read $::env(CHECK_ODB)" }
    read_db $::env(CHECK_ODB)

    set cells 0.0
    set holds 0.0
    set count 0
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} continue
        set area [um2 $master]
        set cells [expr {$cells + $area}]
        if {[hold_buffer [$inst getName]]} {
            set holds [expr {$holds + $area}]
            incr count
            dict incr masters [$master getName]
        }
    }
    if {$cells == 0.0} { error "no standard cell in the database" }
} message]} {
    puts "FAIL check_hold_area could not run: $message"
    exit 1
}

set percent [expr {100.0 * $holds / $cells}]
puts [format "note %d hold buffers%s" $count [expr {$count ? ": [join [lmap {name number} $masters {string cat $number " " $name}] {, }]" : ""}]]
puts [format "hold buffer area %.1f um2 of %.1f um2 standard-cell area" $holds $cells]
puts [format "%s hold_area %.2f%%, limit %.1f%%" [expr {$percent < $hold_limit ? "PASS" : "FAIL"}] $percent $hold_limit]
exit [expr {$percent < $hold_limit ? 0 : 1}]
