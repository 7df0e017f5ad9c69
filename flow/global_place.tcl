# =============================================================================
# global_place.tcl
# Global placement and the checks that CI relies on
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_scan
read_constraints
set_parasitics_model

# =============================================================================
# Constraint checks
# =============================================================================

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "global_place: check_setup found unconstrained endpoints, unclocked registers or loops"
}

# =============================================================================
# Placement
# =============================================================================

source [file join [file dirname [info script]] regions.tcl]

# conb_1 beside some cells breaks npc.2 in the GDS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Not timing-driven, to keep CI within its time: that would run
# repair_design on the unbuffered netlist, which took over half an hour on a
# 16,000-cell stand-in, and the place stage does it on a buffered netlist.
# Routability-driven, because the row tables and the schedule at the first
# density target of 0.60 overflowed global routing in the west region,
# whose average density is only a third.
#
# The routability mode inflates cells where its congestion estimate is high
# and, to make room, raises the region's density target, by default up to
# 0.99. The west region holds 41% of its free area in cells, so its target
# rose to 0.92 to 0.98 (runs 27 to 35) against the 0.45 asked, and the
# cells that were not inflated packed into clumps: in run 35, 17 bins of
# 25 um over 80% of their free area and 4 over 90% at this stage, and its
# detailed route lost about two hours in one such clump, at 77 to 92%,
# where long nets crossed two supply straps (runs/placement_density.rst).
# Capped at 0.70 the mode still inflates (by 51% in place of 113%), the
# region's target stops at 0.63, and 1 bin is left over 80%.
set routability_max_density 0.70
global_placement -density $place_density -routability_driven \
    -routability_max_density $routability_max_density -pad_left 1 -pad_right 1

# =============================================================================
# Supply and macro checks
# =============================================================================

# Cells are not on rows yet, so the grid is checked as at the floorplan and
# every supply pin for its net; the place stage checks the legal placement.
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
if {[llength $loose]} { error "global_place: [llength $loose] supply pins off VDD and VSS, e.g. [lrange $loose 0 4]" }

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "global_place: [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global_place: [$inst getName] leaves the core"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "global_place: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
foreach clock {cell_clk fec_clk pclk} {
    foreach corner {slow fast} {
        set side [expr {$corner eq "slow" ? "max" : "min"}]
        set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner $corner -path_delay $side]
        set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        puts "global_place: $clock $corner [expr {$side eq "max" ? "setup" : "hold"}] slack $slack"
    }
}
report_tns
report_wns

save_stage 5_1_global_place
