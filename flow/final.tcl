# =============================================================================
# final.tcl
# Fill, supply check and the final database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The ECO stage's database
read_stage 8_eco
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Fill
# =============================================================================

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

check_power_grid -net VDD -error_file [file join $build_dir 9_final_VDD.rpt]
check_power_grid -net VSS -error_file [file join $build_dir 9_final_VSS.rpt]

# =============================================================================
# Outputs
# =============================================================================

save_stage 9_final
write_def [file join $build_dir 9_final.def]
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} [file join $build_dir 9_final.v]
