# =============================================================================
# rc_fit.tcl
# Unit-RC probes of the wire estimate, for rc_fit.py
# =============================================================================

# RC_FIT_STAGE is global_route (7_global_route.odb, per layer and via) or
# placement (6_shift_hold.odb, horizontal and vertical). Each probe gives one
# layer, via or direction a resistance of 1 kOhm per um (or per cut) and
# every other one almost none, so the SPEF that the estimate writes holds
# lengths and via counts in place of resistances. rc_fit.py fits these
# against the kit's extraction.

source [file join [file dirname [info script]] setup.tcl]

foreach name {RC_FIT_STAGE RC_FIT_DIR} {
    if {![info exists ::env($name)]} { error "rc_fit: $name is not set" }
}
set stage $::env(RC_FIT_STAGE)
set probe_dir [file normalize $::env(RC_FIT_DIR)]
file mkdir $probe_dir

# Zero values are avoided so that no resistor or node is dropped
set unit  1.0
set trace 1e-9

set layers {li1 met1 met2 met3 met4 met5}
set vias   {mcon via via2 via3 via4}

proc probe_layers {on_layer on_via} {
    global layers vias unit trace
    foreach layer $layers {
        set value [expr {$layer eq $on_layer ? $unit : $trace}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance [expr {$via eq $on_via ? $unit : $trace}]
    }
}

proc probe_directions {direction} {
    global unit trace
    set horizontal [expr {$direction eq "horizontal" ? $unit : $trace}]
    set vertical   [expr {$direction eq "vertical" ? $unit : $trace}]
    foreach kind {-signal -clock} {
        set_wire_rc $kind -h_resistance $horizontal -h_capacitance $horizontal \
            -v_resistance $vertical -v_capacitance $vertical
    }
}

# Clock nets, as clock tree synthesis marked them
proc write_clock_nets {file} {
    set channel [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { puts $channel [$net getName] }
    }
    close $channel
}

# =============================================================================
# Probes
# =============================================================================

switch $stage {
    global_route {
        read_stage 7_global_route
        write_clock_nets [file join $probe_dir clock_nets.txt]
        set_parasitics_model
        foreach layer $layers {
            probe_layers $layer none
            estimate_parasitics -global_routing -spef_file [file join $probe_dir $layer.spef]
        }
        foreach via $vias {
            probe_layers none $via
            estimate_parasitics -global_routing -spef_file [file join $probe_dir $via.spef]
        }
    }
    placement {
        read_stage 6_shift_hold
        write_clock_nets [file join $probe_dir clock_nets.txt]
        foreach direction {horizontal vertical} {
            probe_directions $direction
            estimate_parasitics -placement -spef_file [file join $probe_dir $direction.spef]
        }
    }
    default { error "rc_fit: unknown stage '$stage'" }
}

# The estimate writes one SPEF per corner, and the probes are the same at both
foreach file [glob -nocomplain [file join $probe_dir *_fast.spef]] {
    file delete $file
}
