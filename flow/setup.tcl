# =============================================================================
# setup.tcl
# Paths, views and settings shared by every stage
# =============================================================================

set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir    [file normalize $::env(BUILD_DIR)]
set views_dir    [file join $build_dir views]
set design       molfetta_tdi

set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]

set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef     [file join $views_dir $sram_master.lef]
set sram_lib     [file join $views_dir ${sram_master}_TT_1p8V_25C.lib]

# Results repeat exactly only at one thread count; the flow runs at 8
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# =============================================================================
# Settings, by stage
# =============================================================================

# Floorplan
set core_utilization   0.46
set core_aspect_ratio  1.5
set core_margin        10.0
set column_gap         100.0
set array_offset       200.0
set channel_width      60.0
set macro_halo         6.0
set min_outer_margin   20.0
set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14

# Pins and routing
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set min_routing_layer    met1
set max_routing_layer    met4
set min_clock_layer      met3

# Scan
set scan_chains        8
set scan_out_buffer    sky130_fd_sc_hd__buf_2
set tree_threshold     64
set tree_fanout        16
set tree_buffer        sky130_fd_sc_hd__buf_8

# Placement
set place_density      0.45
set max_fanout         24
set setup_margin       0.05
set hold_margin        0.05
# The inputs' early budgets in the flow's repair lie this much before
# sign-off's, which picks their reference register one corner a run
# (constraints/func.sdc)
set flow_port_hold_margin 0.35

# Global routing
# The fitted wire model still read cell_clk setup 0.34 ns better than
# extraction on run 21's global routes (runs/rc_calibration.rst), so
# repair there aims above zero
set route_setup_margin 0.20

# =============================================================================
# Views
# =============================================================================

proc read_views {} {
    global platform_dir cell_lib_dir sram_lef sram_lib

    read_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
    read_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
    read_lef $sram_lef
    read_corners
}

# The SRAM has only its typical view; the SDC derates it at both corners
proc read_corners {} {
    global cell_lib_dir sram_lib

    define_corners slow fast
    read_liberty -corner slow [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]
    read_liberty -corner fast $sram_lib
}

proc read_stage {name} {
    global platform_dir cell_lib_dir sram_lib build_dir

    read_db [file join $build_dir $name.odb]
    read_corners
}

# The flow leaves scan_en and test_mode free so that repair sees shift paths
proc read_constraints {} {
    global project_root

    set ::test_controls_free 1
    set ::port_hold_margin $::flow_port_hold_margin
    read_sdc [file join $project_root constraints func.sdc]

    # Probe cells carry metal on every layer up to met5, and lpflow cells
    # belong to other supplies. Repair once used a probe cell as a buffer.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
}

# Setup repair with scan_en and test_mode held at 0, as sign-off times the
# functional mode. With them free, repair spent its passes on the flow-only
# paths from scan_en to the scan-enable pins (-2.5 ns at u_fifo's SCE pins,
# never timed at sign-off), and the order in which it took the other
# endpoints decided how far it got: the clock-tree stage of the gate-clone
# trial stopped after 1,500 moves with 852 endpoints failing, against 3,700
# and 141 in run 25's stage (runs/clock_gate_clones.rst). Hold repair
# still sees the controls free, so that shift paths get their buffers.
proc repair_setup {args} {
    set controls [get_ports {scan_en test_mode}]
    set_case_analysis 0 $controls
    repair_timing -setup {*}$args
    unset_case_analysis $controls
}

# =============================================================================
# Wire model
# =============================================================================

# Wire R (kOhm/um), C (pF/um) and via R (kOhm) per corner, fitted by
# flow/rc_fit.tcl and flow/rc_fit.py to the kit's extraction of run 21's
# routed database (OpenRCX max rules at slow, min at fast), net by net. The
# platform's single model read extracted path resistance 40 % low at slow.
# met3 and met4 take the values of the clock nets alone, because the values
# of all nets made the estimated clock tree up to 0.3 ns late. li1, met5 and
# via4 carry no wire there and keep the platform's values.
set layer_rc {
    slow {
        met1  {1.713e-3 1.913e-4}
        met2  {1.705e-3 1.591e-4}
        met3  {2.404e-4 2.039e-4}
        met4  {2.271e-4 2.127e-4}
    }
    fast {
        met1  {9.868e-4 1.605e-4}
        met2  {9.714e-4 1.231e-4}
        met3  {1.374e-4 1.740e-4}
        met4  {1.315e-4 1.763e-4}
    }
}
set via_rc {
    slow { mcon 8.806e-3  via 3.856e-3  via2 3.337e-3  via3 0.957e-3 }
    fast { mcon 9.955e-3  via 4.395e-3  via2 2.361e-3  via3 1.617e-3 }
}

# Placement estimate as {horizontal R C vertical R C}. Signal nets are
# fitted to the Steiner wire of 6_shift_hold.odb. The clock takes the values
# of met3 and met4, where it is routed, because the fit of its Steiner wire
# made the estimated tree 0.2 to 0.35 ns late.
set wire_rc {
    slow {
        signal {1.752e-3 2.204e-4 1.625e-3 1.935e-4}
        clock  {2.404e-4 2.039e-4 2.271e-4 2.127e-4}
    }
    fast {
        signal {1.096e-3 1.842e-4 1.039e-3 1.537e-4}
        clock  {1.374e-4 1.740e-4 1.315e-4 1.763e-4}
    }
}

# A session may define only the slow corner, so absent corners are skipped
proc set_parasitics_model {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer layer_rc via_rc wire_rc

    source [file join $platform_dir setRC.tcl]
    dict for {corner layers} $layer_rc {
        if {[sta::find_scene $corner] eq "NULL"} { continue }
        dict for {layer values} $layers {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
        dict for {via resistance} [dict get $via_rc $corner] {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        dict for {kind values} [dict get $wire_rc $corner] {
            lassign $values h_resistance h_capacitance v_resistance v_capacitance
            set_wire_rc -corner $corner -$kind -h_resistance $h_resistance -h_capacitance $h_capacitance \
                -v_resistance $v_resistance -v_capacitance $v_capacitance
        }
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# =============================================================================
# Stages
# =============================================================================

proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
}

# Worst setup slack at slow and hold slack at fast, by clock
proc report_stage_slack {stage} {
    foreach clock {cell_clk fec_clk pclk} {
        foreach corner {slow fast} {
            set side [expr {$corner eq "slow" ? "max" : "min"}]
            set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner $corner -path_delay $side]
            set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
            puts "$stage: $clock $corner [expr {$side eq "max" ? "setup" : "hold"}] slack $slack"
        }
    }
}
