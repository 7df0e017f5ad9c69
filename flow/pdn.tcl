# =============================================================================
# pdn.tcl
# Power grid and supply connections
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {u_bank.\.u_sram} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {u_bank.\.u_sram} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The met5 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# =============================================================================
# SRAM rings
# =============================================================================

# The ring has met4 on its vertical sides, so every met5 strap that crosses
# a macro drops a via onto both of its rails there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# =============================================================================
# Checks
# =============================================================================

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "pdn: [llength $unconnected] supply pins unconnected, e.g. [lrange $unconnected 0 4]"
}

check_power_grid -net VDD -error_file [file join $build_dir 3_pdn_VDD.rpt]
check_power_grid -net VSS -error_file [file join $build_dir 3_pdn_VSS.rpt]

save_stage 3_pdn
