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

# =============================================================================
# High-fanout trees over their loads
# =============================================================================

# A tree buffer costs the same wirelength anywhere between its driver and
# its loads, and the global placer drew the scan stage's trees towards their
# roots: in run 31, 70 scan_en leaf buffers stood in the west region and fed
# flops in the east region across both macro columns. Each buffer goes to
# the load nearest the middle of its loads, leaves first, and legalization
# finds it a site there.
proc medoid {points} {
    set best ""
    set best_sum 0
    foreach point $points {
        lassign $point x y
        set sum 0
        foreach other $points { set sum [expr {$sum + abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}] }
        if {$best eq "" || $sum < $best_sum} { set best $point; set best_sum $sum }
    }
    return $best
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {_tree(\d+)_\d+$} [$inst getName] -> level]} { lappend tree_buffers [list $inst $level] }
}
foreach entry [lsort -integer -index 1 $tree_buffers] {
    set inst [lindex $entry 0]
    set points {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $points]} continue
    $inst setLocation {*}[medoid $points]
}
puts "place: [llength $tree_buffers] tree buffers moved over their loads"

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
