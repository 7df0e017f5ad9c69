# =============================================================================
# skew_schedule.tcl
# Clock latency targets for the cell_clk tree
# =============================================================================

# Targets are late arrivals at the slow corner with the 5% derate, on
# placement parasitics, set from the tree of the third builds (trial e):
# about 1.1 ns to the first trunk repeater, 1.8 ns to the west junction and
# the column gap, and 1.0 to 1.5 ns from a branch through tap and leaf. A
# tap that arrives early is padded up to its target; none can be made
# earlier.

set skew_clock      cell_clk
set skew_window     0.25
set other_window    0.80
set latency_limit   4.00

# Ordinary sinks. The west taps arrive at 3.27 to 3.47 ns and the gated
# row tables at 3.35 to 3.41 ns; the east taps, at the end of the trunk,
# reach 3.62 to 3.86 ns unpadded.
set ordinary_target 3.40

# Delay cells are added ahead of a group's tap until its mean latency is
# this close to its aim (the target less the tap calibration, flow/cts.tcl)
# and its earliest sink this close, and not when a pad would take its latest
# sink this far past the aim. With 0.15 on the mean alone run 29's
# macro_clock_p0w ended with a sink 0.006 ns inside its window on the
# estimate. An ordinary tap is padded until its mean is within the ordinary
# tolerance of its target.
set ordinary_tolerance 0.15
set pad_tolerance   0.10
set early_tolerance 0.15
set late_tolerance  0.20

# =============================================================================
# Groups
# =============================================================================

set skew_groups {
    macro_clock {
        target 3.65
        sinks {
            u_bank*.u_sram/clk0
            u_bank*.u_sram/clk1
            u_bank*.wr_en_q*
            u_bank*.wr_addr_q*
            u_bank*.wr_data_q*
            u_bank*.rd_en_q*
            u_bank*.rd_addr_q*
        }
        reason "The port registers share the macro's taps, so the port-0 and
                port-1 pins need no hold buffers. The taps of the write
                channel and the north margin, at the ends of the longest
                branches, reach 3.82 ns and set the group; the others are
                padded up to 3.6 to 3.7 ns."
    }
    read_capture {
        target 3.45
        sinks {
            u_bank*.cap_en_q*
            u_bank*.cap_data*
        }
        reason "Read data leaves after the falling edge, so the capture must not
                be earlier than the macro by more than the half cycle's slack.
                It stands 0.2 ns before the macro, level with the ordinary
                sinks, so the capture-to-mux path keeps its full cycle."
    }
    loop {
        target 3.55
        sinks {
            u_reader.loop_*
        }
        reason "The arbitration loop closes on itself, so skew within it buys
                nothing. Its tap on the west branch arrives at 3.55 ns
                unpadded, level with the ordinary sinks."
    }
}

# The capture flops take their name from the bank's cap_data output after
# flat synthesis, so the pattern follows the netlist rather than cap_q.

# =============================================================================
# Access
# =============================================================================

proc skew_group_sinks {group} {
    set sinks {}
    foreach pattern [dict get $::skew_groups $group sinks] {
        if {[string match */clk? $pattern]} {
            set found [get_pins -quiet $pattern]
        } else {
            set found [get_pins -quiet $pattern/CLK]
        }
        if {![llength $found]} { error "skew_schedule: $group pattern $pattern matches no clock pin" }
        lappend sinks {*}$found
    }
    return $sinks
}

proc skew_group_target {group} {
    dict get $::skew_groups $group target
}
