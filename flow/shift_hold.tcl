# =============================================================================
# shift_hold.tcl
# Hold repair under the shift mode's constraints, after the clock trees
# =============================================================================

# In shift mode the three scan clocks come from the tester at one period and
# are timed together, so the level crossings between pclk and cell_clk, which
# the functional mode leaves without a hold relation, hold against the
# difference of the trees' insertion delays (run 20: -1.554 ns at ss, 54
# endpoints, u_apb.req_addr to u_regs.cap_addr). The other stages read the
# functional constraints only, so this session repairs those paths on the
# placement estimate with the shift mode's own SDC.

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_cts
set ::clock_tree_built 1
read_sdc [file join $project_root constraints shift.sdc]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_parasitics_model
estimate_parasitics -placement

proc report_shift_hold {stage} {
    foreach corner {slow fast} {
        set path [find_timing_paths -sort_by_slack -group_path_count 1 -corner $corner -path_delay min]
        set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        puts "$stage: shift hold slack at $corner $slack"
    }
}

report_shift_hold before
report_checks -path_delay min -corner slow -format end -group_path_count 5
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift_hold after
report_design_area

save_stage 6_shift_hold
