# =============================================================================
# place.tcl
# Repair at both corners and detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_1_global_place
read_constraints
set_parasitics_model

# The channel blockages and the region fences served the global placer
# only, and the port registers are released so that repair can size them
# and legalization keep them in place
set block [ord::get_db_block]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Fanout is limited in the flow only, so that the high-fanout nets
# (scan_en, resets) are split by clustering before slew repair
set_max_fanout $max_fanout [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# =============================================================================
# Electrical repair
# =============================================================================

# One tie cell per load, beside it; a shared tie drove all 32 wmask0 pins
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
source [file join [file dirname [info script]] channel_buffers.tcl]
estimate_parasitics -placement
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage_slack repaired
save_stage 5_2_repaired

# =============================================================================
# Timing repair at slow and fast together
# =============================================================================

# Clocks are ideal here, so only setup is repaired; hold waits for the tree
repair_setup -setup_margin $setup_margin -repair_tns 100

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Written before the grid check, so that a failure can be inspected
write_db [file join $build_dir 5_place_unchecked.odb]
check_power_grid -net VDD -error_file [file join $build_dir 5_place_VDD.rpt]
check_power_grid -net VSS -error_file [file join $build_dir 5_place_VSS.rpt]

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_stage_slack place
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_place
