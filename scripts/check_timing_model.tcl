# =============================================================================
# check_timing_model.tcl
# Block timing model against flat routed timing
# =============================================================================
#
# sta -no_init -exit scripts/check_timing_model.tcl, with BUILD_DIR set and
# MODEL_CORNER one of slow, fast, typical. MODEL_LIB names another model to
# judge in place of the hand-off one.

set tolerance 0.010

set corner_libs {
    slow    sky130_fd_sc_hd__ss_100C_1v60
    fast    sky130_fd_sc_hd__ff_n40C_1v95
    typical sky130_fd_sc_hd__tt_025C_1v80
}

set root        [file normalize [file join [file dirname [info script]] ..]]
set handoff_dir [file join [file normalize $::env(BUILD_DIR)] handoff]
set script      [file normalize [info script]]
set cell_lib    [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set sram_lib    [file join $::env(BUILD_DIR) views sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# =============================================================================
# Port figures
# =============================================================================

# Each figure is a time at the port, so that it does not depend on the port
# delays that the session sets: the setup time before the reference edge
# (the launching clock's next edge, which is also the bound of the port's
# max_delay), the hold time after the edge, and the latest and earliest
# clock-to-output. A port that reaches several clocks has figures for each.
# With same_clock, paths launched by another clock are left out.
proc port_figures {same_clock} {
    set figures {}
    set sram {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {cell_clk fec_clk pclk}} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        foreach edge {rise fall} {
            foreach side {max min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 8 -endpoint_path_count 8]
                } else {
                    set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 8 -endpoint_path_count 8]
                }
                foreach path $paths {
                    set launch  [get_property $path startpoint_clock]
                    set capture [get_property $path endpoint_clock]
                    if {$launch in {"" NULL} || $capture in {"" NULL}} continue
                    set launch  [get_name $launch]
                    set capture [get_name $capture]
                    if {$same_clock && $launch ne $capture} continue

                    set points [get_property $path points]
                    # A port among the points gives the cells on its net, which
                    # since run 32 can be a hold buffer and a diode together
                    foreach point $points {
                        set pin [get_property $point pin]
                        if {[string first / [get_full_name $pin]] < 0} continue
                        set cells [get_cells -quiet -of_objects $pin]
                        if {[llength $cells] && [string match sky130_sram_* [get_property $cells ref_name]]} {
                            lappend sram $name
                            break
                        }
                    }
                    if {$direction eq "input"} {
                        set clock $capture
                        set start [get_property [lindex $points 0] arrival]
                        set slack [get_property $path slack]
                        if {$side eq "max"} {
                            set kind setup
                            set value [expr {[get_property [get_clocks $launch] period] - $start - $slack}]
                        } else {
                            set kind hold
                            set value [expr {$start - $slack}]
                        }
                    } else {
                        set clock $launch
                        set kind  [expr {$side eq "max" ? "late" : "early"}]
                        set value [get_property [lindex $points end] arrival]
                    }

                    set key [list $name $clock $kind $edge]
                    if {[dict exists $figures $key]} {
                        set old [dict get $figures $key]
                        set value [expr {$kind eq "early" ? min($old, $value) : max($old, $value)}]
                    }
                    dict set figures $key $value
                }
            }
        }
    }
    return [dict create figures $figures sram [lsort -unique $sram]]
}

# A positive gap is optimism: a smaller setup or hold time, an earlier late
# output or a later early output than flat timing
proc gap {kind flat model} {
    expr {$kind eq "early" ? $model - $flat : $flat - $model}
}

# =============================================================================
# Flat side: the routed netlist, its SPEF and the functional constraints
# =============================================================================

proc flat_figures {corner} {
    global root handoff_dir cell_lib sram_lib corner_libs

    read_liberty [file join $cell_lib [dict get $corner_libs $corner].lib]
    read_liberty $sram_lib
    read_verilog [file join $handoff_dir molfetta_tdi.v]
    link_design molfetta_tdi
    read_spef [file join $handoff_dir molfetta_tdi_$corner.spef]

    # Clock ports undriven, as the model was written
    set ::clock_tree_built 1
    set ::clock_ports_undriven 1
    read_sdc [file join $root constraints func.sdc]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    return [port_figures 0]
}

# =============================================================================
# Model side
# =============================================================================

# OpenSTA links no Liberty cell as the top, so the model sits in a wrapper
# with the same ports
proc wrapper {cell} {
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        if {$name in {VDD VSS}} continue
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                regexp {\[(\d+)\]$} [[$bits next] name] -> index
                lappend indices $index
            }
            $bits finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend names $name
        lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    $ports finish
    return "module block_model ([join $names {, }]);\n[join $declarations \n]\n  molfetta_tdi model (\n[join $connections ,\n]\n  );\nendmodule"
}

# Clocks, drivers, loads and mode as in the flat session, with every port
# delay at zero against each clock that its flat paths name, and no derates,
# which the model carries. The early model, when given, serves min paths.
proc model_figures {corner late early clocks} {
    global cell_lib corner_libs

    read_liberty [file join $cell_lib [dict get $corner_libs $corner].lib]
    if {$early eq ""} {
        read_liberty $late
    } else {
        read_liberty -max $late
        read_liberty -min $early
    }
    set cell [sta::find_liberty_cell molfetta_tdi]
    if {$cell eq "NULL"} { error "$late holds no cell molfetta_tdi" }
    set file [file tempfile verilog .v]
    puts $file [wrapper $cell]
    close $file
    read_verilog $verilog
    file delete $verilog
    link_design block_model

    create_clock -name cell_clk -period 12.152 [get_ports cell_clk]
    create_clock -name fec_clk  -period 10.416 [get_ports fec_clk]
    create_clock -name pclk     -period 20.000 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
    set_load 0.015 [all_outputs]
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    dict for {name names} $clocks {
        foreach clock [lsort -unique $names] {
            if {[get_property [get_ports $name] direction] eq "input"} {
                set_input_delay 0 -clock $clock -add_delay [get_ports $name]
            } else {
                set_output_delay 0 -clock $clock -add_delay [get_ports $name]
            }
        }
    }
    return [port_figures 1]
}

proc read_figures {file} {
    set channel [open $file]
    set figures [read $channel]
    close $channel
    if {![dict size [dict get $figures figures]]} { error "$file holds no port figures" }
    return $figures
}

proc write_figures {file figures} {
    set channel [open $file w]
    puts $channel $figures
    close $channel
}

# Each side runs in a session of its own, since a second design would share
# the first one's library cells
proc measure {side corner figures args} {
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
    exec env MODEL_SIDE=$side MODEL_CORNER=$corner MODEL_FIGURES=$figures {*}$args \
        sta -no_init -exit -threads $threads $::script >@ stdout 2>@ stderr
    return [read_figures $figures]
}

switch [expr {[info exists ::env(MODEL_SIDE)] ? $::env(MODEL_SIDE) : ""}] {
    flat {
        write_figures $::env(MODEL_FIGURES) [flat_figures $::env(MODEL_CORNER)]
        exit 0
    }
    model {
        set clocks {}
        dict for {key value} [dict get [read_figures $::env(MODEL_CLOCKS)] figures] { dict lappend clocks [lindex $key 0] [lindex $key 1] }
        write_figures $::env(MODEL_FIGURES) [model_figures $::env(MODEL_CORNER) $::env(MODEL_LIB) $::env(MODEL_EARLY) $clocks]
        exit 0
    }
}

# Sourced from the view flow for its port figures alone
if {[info exists ::model_figures_only] && $::model_figures_only} return

# =============================================================================
# Comparison
# =============================================================================

if {[catch {
    set corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : ""}]
    if {![dict exists $corner_libs $corner]} { error "MODEL_CORNER must be one of [dict keys $corner_libs], not '$corner'" }
    set late [expr {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne "" ? $::env(MODEL_LIB) : [file join $handoff_dir molfetta_tdi_$corner.lib]}]
    set early [string map {.lib _early.lib} $late]
    foreach file [list $late $early] {
        if {![file readable $file]} { error "cannot read $file" }
    }

    close [file tempfile work .figures]
    set flat [measure flat $corner $work]
    set sram [dict get $flat sram]
    set flat [dict get $flat figures]
    set model [dict get [measure model $corner $work.model MODEL_CLOCKS=$work MODEL_LIB=$late MODEL_EARLY=$early] figures]
    file delete $work $work.model
} message]} {
    puts "check_timing_model: FAIL, $message"
    exit 1
}

# Every figure by port, then the worst of each bus and kind
set worst {}
set failures 0
foreach key [lsort [dict keys $flat]] {
    lassign $key name clock kind edge
    set flat_value [dict get $flat $key]
    regsub {\[\d+\]$} $name {} bus
    set group [list $bus $clock $kind]
    if {![dict exists $model $key]} {
        puts [format "%-16s %-8s %-5s %-4s flat %8.3f  model     none  FAIL" $name $clock $kind $edge $flat_value]
        dict set worst $group [list Inf $name $flat_value none]
        incr failures
        continue
    }
    set value [dict get $model $key]
    set gap [gap $kind $flat_value $value]
    set verdict [expr {$gap > $tolerance ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} { incr failures }
    set estimate [expr {$name in $sram ? "  estimate (SRAM)" : ""}]
    puts [format "%-16s %-8s %-5s %-4s flat %8.3f  model %8.3f  gap %7.1f ps  %s%s" \
        $name $clock $kind $edge $flat_value $value [expr {$gap * 1000}] $verdict $estimate]
    if {![dict exists $worst $group] || $gap > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $gap $name $flat_value $value]
    }
}

puts ""
puts [format "%-16s %-8s %-5s %8s %8s %9s  %s" port clock kind flat model "gap ps" "worst bit"]
foreach group [lsort [dict keys $worst]] {
    lassign $group bus clock kind
    lassign [dict get $worst $group] gap name flat_value value
    if {$value eq "none"} {
        puts [format "%-16s %-8s %-5s %8.3f %8s %9s  %s" $bus $clock $kind $flat_value none - $name]
    } else {
        set estimate [expr {$name in $sram ? " (estimate, SRAM)" : ""}]
        puts [format "%-16s %-8s %-5s %8.3f %8.3f %9.1f  %s%s" $bus $clock $kind $flat_value $value [expr {$gap * 1000}] $name $estimate]
    }
}

if {$failures} {
    puts "check_timing_model: FAIL, $failures of [dict size $flat] figures of the $corner model are optimistic by more than [expr {round($tolerance * 1000)}] ps or missing"
    exit 1
}
puts "check_timing_model: $corner model bounds flat timing within [expr {round($tolerance * 1000)}] ps at all [dict size $flat] figures"
