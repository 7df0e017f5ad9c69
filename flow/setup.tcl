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
    read_sdc [file join $project_root constraints func.sdc]

    # Probe cells carry metal on every layer up to met5, and lpflow cells
    # belong to other supplies. Repair once used a probe cell as a buffer.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
}

proc set_parasitics_model {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer

    source [file join $platform_dir setRC.tcl]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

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
