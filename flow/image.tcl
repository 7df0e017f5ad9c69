# =============================================================================
# image.tcl
# Box list of a database for the layout picture
# =============================================================================

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc emit {channel kind box} {
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [string match *tapvpwrvgnd* [$master getName]] ? "tap" : "cell"}]
    if {[$inst isPlaced]} { emit $out $kind [$inst getBBox] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { emit $out pin $box } }
}
close $out
