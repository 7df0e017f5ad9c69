# =============================================================================
# extraction.tcl
# Extraction of the routed database at one corner
# =============================================================================

# The kit's OpenRCX rules of the corner: the maximum at the slow corner, the
# nominal at the typical and the minimum at the fast. The flow's platform
# ships one nominal model, which read cell_clk setup 0.55 ns better than
# these rules on run 20's routed database (-0.779 against -1.324 ns).
set extraction_models {slow max typical nom fast min}

# Cut resistances in ohms, from the extract section of the kit's Magic
# technology file (mcon, m2c, m3c, via3, via4); the technology LEF has none.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc extraction_rules {corner} {
    global extraction_models
    if {![dict exists $extraction_models $corner]} { error "extraction: no rules for corner '$corner'" }
    set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane \
        rules.openrcx.sky130A.[dict get $extraction_models $corner].calibre]
    if {![file readable $rules]} { error "extraction: cannot read $rules" }
    return $rules
}

# Extracts the loaded database for one corner and writes its SPEF. It
# changes the database (the router's patches are lost), so the session
# does not save it afterwards.
proc extract_corner {corner spef} {
    global cut_resistances
    set rules [extraction_rules $corner]
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistances {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} { error "extraction: no layer $layer" }
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
