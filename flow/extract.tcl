# =============================================================================
# extract.tcl
# Extracted parasitics of the routed database, for the ECO stage
# =============================================================================

# A session for each corner (EXTRACT_CORNER is slow or fast): extraction
# leaves the database without the router's patches, so the database that it
# read is not saved again.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]

if {![info exists ::env(EXTRACT_CORNER)]} { error "extract: EXTRACT_CORNER is not set" }
set corner $::env(EXTRACT_CORNER)
read_stage 8_detail_route
extract_corner $corner [file join $build_dir 8_detail_route_$corner.spef]
