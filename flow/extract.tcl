# =============================================================================
# extract.tcl
# Extracted parasitics of the routed database, for the ECO stage
# =============================================================================

# A session of its own: extract_parasitics leaves the database without the
# router's patches, so the database that it read is not saved again.

source [file join [file dirname [info script]] setup.tcl]

read_stage 8_detail_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 8_detail_route.spef]
