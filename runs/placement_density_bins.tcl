# =============================================================================
# placement_density_bins.tcl
# Utilization of the core in square bins, over each bin's free area
# =============================================================================
# Usage: ODB=<database> BIN=<um> openroad -no_init -exit placement_density_bins.tcl
# Cell area (standard cells less taps and fillers, each counted in the bin of
# its centre) over the bin's area less macros and placement blockages; bins
# with under half their area free are left out. Prints how many bins exceed
# 60, 70, 80 and 90% and the eight fullest. The figures in
# runs/placement_density.rst come from this script.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set b [[$db getChip] getBlock]
set B [expr {int($::env(BIN)*1000)}]
set core [$b getCoreArea]
set cx0 [$core xMin]; set cy0 [$core yMin]
set nx [expr {([$core xMax]-$cx0)/$B}]; set ny [expr {([$core yMax]-$cy0)/$B}]
proc addbox {arr x0 y0 x1 y1 w} {
  upvar $arr a; global B cx0 cy0 nx ny
  for {set i [expr {max(0,($x0-$cx0)/$B)}]} {$i <= min($nx-1,($x1-$cx0)/$B)} {incr i} {
    for {set j [expr {max(0,($y0-$cy0)/$B)}]} {$j <= min($ny-1,($y1-$cy0)/$B)} {incr j} {
      set bx0 [expr {$cx0+$i*$B}]; set by0 [expr {$cy0+$j*$B}]
      set ox [expr {min($x1,$bx0+$B)-max($x0,$bx0)}]; set oy [expr {min($y1,$by0+$B)-max($y0,$by0)}]
      if {$ox > 0 && $oy > 0} { set k $i,$j; if {![info exists a($k)]} {set a($k) 0.0}; set a($k) [expr {$a($k)+$w*double($ox)*$oy}] }
    }
  }
}
array set used {}; array set blk {}
foreach i [$b getInsts] {
  set m [$i getMaster]; set bx [$i getBBox]
  if {[$m isBlock]} { addbox blk [$bx xMin] [$bx yMin] [$bx xMax] [$bx yMax] 1; continue }
  set n [$m getName]
  if {[string match *tap* $n] || [string match *fill* $n]} continue
  set x [expr {([$bx xMin]+[$bx xMax])/2}]; set y [expr {([$bx yMin]+[$bx yMax])/2}]
  set k "[expr {($x-$cx0)/$B}],[expr {($y-$cy0)/$B}]"
  if {![info exists used($k)]} {set used($k) 0.0}
  set used($k) [expr {$used($k) + [$m getWidth]*double([$m getHeight])}]
}
foreach bl [$b getBlockages] { set bx [$bl getBBox]; addbox blk [$bx xMin] [$bx yMin] [$bx xMax] [$bx yMax] 1 }
set h [dict create]; set top {}
foreach k [array names used] {
  set free [expr {double($B)*$B - ([info exists blk($k)] ? $blk($k) : 0)}]
  if {$free < 0.5*$B*$B} continue
  set u [expr {100.0*$used($k)/$free}]
  lappend top [list $u $k]
  foreach t {60 70 80 90} { if {$u > $t} { dict incr h $t } }
}
puts "bins over 60/70/80/90%: [dict get [dict merge {60 0 70 0 80 0 90 0} $h] 60] [dict get [dict merge {60 0 70 0 80 0 90 0} $h] 70] [dict get [dict merge {60 0 70 0 80 0 90 0} $h] 80] [dict get [dict merge {60 0 70 0 80 0 90 0} $h] 90]"
set top [lsort -real -decreasing -index 0 $top]
foreach t [lrange $top 0 7] { lassign $t u k; lassign [split $k ,] i j; puts [format "  %.0f%% at x %.0f y %.0f" $u [expr {($cx0+$i*$B)/1000.0}] [expr {($cy0+$j*$B)/1000.0}]] }
# With WINDOW="x0 y0 x1 y1" (um), also each bin in that window, top row first
if {[info exists ::env(WINDOW)]} {
  lassign $::env(WINDOW) wx0 wy0 wx1 wy1
  for {set j [expr {int(($wy1*1000-$cy0)/$B)}]} {$j >= int(($wy0*1000-$cy0)/$B)} {incr j -1} {
    set line [format "y %7.1f:" [expr {($cy0+$j*$B)/1000.0}]]
    for {set i [expr {int(($wx0*1000-$cx0)/$B)}]} {$i <= int(($wx1*1000-$cx0)/$B)} {incr i} {
      set k $i,$j
      set free [expr {double($B)*$B - ([info exists blk($k)] ? $blk($k) : 0)}]
      set u [expr {[info exists used($k)] && $free > 0 ? 100.0*$used($k)/$free : 0}]
      append line [format " x %.1f %3.0f%%" [expr {($cx0+$i*$B)/1000.0}] $u]
    }
    puts $line
  }
}
