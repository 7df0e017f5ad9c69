# =============================================================================
# floorplan.tcl
# Outline, macro array, pins and tap cells
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog [file join $build_dir 1_synth.v]
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# =============================================================================
# Outline
# =============================================================================

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend macros $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} { error "floorplan: [llength $macros] instances of $sram_master, expected 8" }

# Width and height are rounded up to whole sites and rows, so the
# utilization lands at or a little under the target.
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $core_aspect_ratio)}] $row_height]
set core_width  [snap_up [expr {$core_height * $core_aspect_ratio}] $site_width]
set margin      [snap_up $core_margin $row_height]

set core_x0 [snap $margin $site_width]
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

odb::dbDoubleProperty_create $block synth_cell_area $cell_area

initialize_floorplan -site unithd \
    -die_area  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir make_tracks.tcl]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================================
# Macro array
# =============================================================================

# Bank b sits in column b / 4 and row b % 4, counted from the southwest.
# Rows alternate R0 and MX, so that read sides (north in R0) of rows 0 and 1
# meet in one channel, write sides of rows 1 and 2 in the next, and read
# sides of rows 2 and 3 in the third. The east column is mirrored about the
# vertical axis, so that every port-1 address and csb1 pin faces the gap.
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set array_width  [expr {2 * $macro_width + $column_gap}]
set array_height [expr {4 * $macro_height + 3 * $channel_width}]

# The outline follows from the utilization alone, so a netlist too small
# for the array is stopped here rather than given a different outline.
set spare_height [expr {$core_height - $array_height - 2 * $macro_halo}]
set spare_width  [expr {$core_width - $array_width - 2 * $macro_halo}]
if {$spare_height < 2 * $min_outer_margin || $spare_width < 2 * $min_outer_margin} {
    error [format "floorplan: the macro array (%.1f x %.1f um) leaves %.1f um across and %.1f um up the core, under twice %.1f um" \
        $array_width $array_height $spare_width $spare_height $min_outer_margin]
}

# The array sits east of centre by array_offset: nine tenths of the logic
# lies west of it, and at the centre the schedule table and the row tables
# crowded the west region's routing (run 18).
set west_x  [snap [expr {$core_x0 + ($core_width - $array_width) / 2 + $array_offset}] $site_width]
set east_x  [snap_up [expr {$west_x + $macro_width + $column_gap}] $site_width]
if {$core_x1 - $east_x - $macro_width - $macro_halo < $min_outer_margin || $west_x - $core_x0 - $macro_halo < $min_outer_margin} {
    error "floorplan: array_offset $array_offset leaves an east or west margin under $min_outer_margin um"
}

# The global router's tiles are 15 met2 pitches. A tile that holds a macro
# edge and little channel has almost no capacity, yet must take the pins on
# that edge. Each top edge is set just above a tile boundary, which puts the
# bottom edge 1.2 um below one, and the channels are widened to suit. At
# 0.8 um above the boundary the macro's obstruction still reached 0.18 um
# into the tile of its top-edge pins, which then had no vertical capacity
# out: run 21's 42 dout1 overflows lay in that tile row
# (runs/capture_placement.rst).
set tile [expr {15 * [[[ord::get_db_tech] findLayer met2] getPitch] / double($dbu)}]
set top_offset 1.3
set bottom_offset [expr {fmod($top_offset - $macro_height + 1000 * $tile, $tile)}]
set channel [expr {$channel_width + fmod($bottom_offset - $top_offset - $channel_width + 1000 * $tile, $tile)}]
set array_height [expr {4 * $macro_height + 3 * $channel}]
set centred [expr {$core_y0 + ($core_height - $array_height) / 2}]
set south_y [expr {round(($centred - $bottom_offset) / $tile) * $tile + $bottom_offset}]
puts [format "floorplan: tiles %.2f um, channels %.2f um, margins %.2f and %.2f um" $tile $channel \
    [expr {$south_y - $core_y0}] [expr {$core_y1 - $south_y - $array_height}]]
if {$south_y - $core_y0 < $min_outer_margin || $core_y1 - $south_y - $array_height < $min_outer_margin} {
    error "floorplan: an outer margin is under $min_outer_margin um"
}

set orientations {
    {R0 MX R0 MX}
    {MY R180 MY R180}
}

set bank 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set column [expr {$bank / 4}]
    set row    [expr {$bank % 4}]
    set x [expr {$column == 0 ? $west_x : $east_x}]
    set y [expr {round(($south_y + $row * ($macro_height + $channel)) * $dbu) / double($dbu)}]
    $inst setOrient [lindex $orientations $column $row]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "floorplan: %-16s %-4s at %.2f %.2f" [$inst getName] [lindex $orientations $column $row] $x $y]
    incr bank
}

# =============================================================================
# Rows and tap cells
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $tap_distance}]

# =============================================================================
# Pins
# =============================================================================

set die_width  [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
set west_region [expr {$west_x - $core_x0}]

# Clock and reset of the cell domain enter at the southwest corner, where
# the cell_clk trunk starts.
place_pin -pin_name cell_clk   -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + 20}]] -pin_size {0.3 2.0} -force_to_die_boundary
place_pin -pin_name cell_rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$core_y0 + 30}]] -pin_size {0.3 2.0} -force_to_die_boundary

set mid_low  [expr {0.30 * $die_height}]
set mid_high [expr {0.70 * $die_height}]

set_io_pin_constraint -region left:$mid_low-$mid_high \
    -pin_names {in_valid in_ready in_i[*] in_q[*] in_csi[*] in_sym_start in_frame_start}
set_io_pin_constraint -region right:$mid_low-$mid_high \
    -pin_names {out_valid out_ready out_pipe out_i[*] out_q[*] out_block_start fec_clk fec_rst_n}
set_io_pin_constraint -region top:$core_x0-[expr {$core_x0 + $west_region}] \
    -pin_names {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr irq pclk presetn}
set_io_pin_constraint -region bottom:[expr {$core_x0 + 50}]-[expr {$die_width - 50}] \
    -pin_names {scan_en test_mode scan_in[*] scan_out[*]}

foreach bus {in_i in_q in_csi out_i out_q paddr pwdata prdata} {
    set_io_pin_constraint -group -order -pin_names [list $bus\[*\]]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 20 -min_distance 2

save_stage 2_floorplan
