# =============================================================================
# extract.tcl
# Extracted parasitics of a routed database at one corner
# =============================================================================

# A session for each corner (EXTRACT_CORNER is slow or fast): extraction
# leaves the database without the router's patches, so the database that it
# read is not saved again. EXTRACT_STAGE names the database, 8_detail_route
# for the ECO stage's input.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]

if {![info exists ::env(EXTRACT_CORNER)]} { error "extract: EXTRACT_CORNER is not set" }
set corner $::env(EXTRACT_CORNER)
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "8_detail_route"}]
read_stage $stage
extract_corner $corner [file join $build_dir ${stage}_$corner.spef]
