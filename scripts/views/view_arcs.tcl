# ============================================================================
# view_arcs.tcl
# Block timing arcs of one mode and corner
# ============================================================================

# Run in sta, one session for each mode and corner. The session writes the
# model writer's Liberty (MODEL) and a table of measured arcs (ARCS), which
# merge_views.py combines into the view. Any error ends the session with
# exit code 1, and ARCS ends with a line "end" only when it has finished.

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc ps {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

set design [need_env DESIGN]
set mode   [need_env MODE]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [need_env LIBS] {
    read_liberty $lib
}
read_verilog [need_env NETLIST]
if {![link_design $design]} {
    error "$design did not link"
}

set ::clock_tree_built 1
read_sdc [need_env SDC]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef [need_env SPEF]

set out [open [need_env ARCS].tmp w]
puts $out "# Measured arcs of $design, mode $mode. Times in ps, loads in fF."

# ----------------------------------------------------------------------------
# Model writer
# ----------------------------------------------------------------------------

# Its Liberty gives the set of arcs and the arcs that are not measured here
# (clock tree paths, bounds from set_max_delay on inputs)
write_timing_model -library_name $design -cell_name $design [need_env MODEL]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Inputs held by case analysis carry no arc
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend data_inputs $port
}
set outputs [all_outputs]
set input_names [lmap port [all_inputs] {get_full_name $port}]

proc clock_port {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------

# The model writer gives every check as one value, at an ideal input
# transition and without derates. Here each check is measured at a row of
# input transitions with the SDC's derates in force, late on the data and
# early on the capture clock, as flat timing sees them. The margin counts
# from the pin: data delay less clock latency plus the register's setup
# time, or clock latency less data delay plus its hold time.
set input_slews {5 25 100 300 800 1600}
puts $out "slews $input_slews"

# The SDC's own input delays launch the paths. Path points count from the
# launching edge, and the margin from the arrival at the pin, so it depends
# neither on that delay nor on the launching clock. Every group keeps up to
# 200 endpoints, more than the partition's falling-edge registers, so that
# the rising-edge checks of a clock are never crowded out.
foreach slew $input_slews {
    set_input_transition $slew $data_inputs

    # A driving cell left in the SDC would win over the transition
    foreach port $data_inputs {
        if {abs([get_property $port slew_max] - $slew) > 0.5} {
            error "[get_full_name $port] has a transition of [get_property $port slew_max], not $slew"
        }
    }

    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach input_edge {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${input_edge}_from $port -path_delay min_max \
                             -group_path_count 200 -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_gated_clock]} continue
                set points [get_property $end points]
                set start [get_property [lindex $points 0] arrival]
                set data [expr {[get_property [lindex $points end] arrival] - $start}]
                set latency [ps [$end target_clk_delay]]
                set check [ps [$end margin]]
                if {[$end min_max] eq "max"} {
                    set kind setup
                    set value [expr {$data - $latency + $check}]
                } else {
                    set kind hold
                    set value [expr {$latency - $data + $check}]
                }
                set edge [$end target_clk_edge]
                set key [list [clock_port [$edge clock]] \
                             [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $kind]
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                puts $out [format "check %s %s %s %s %.4f" $name $key $input_edge $slew $value]
            }
        }
    }
}
set_input_transition 0 $data_inputs

# ----------------------------------------------------------------------------
# Clocked outputs
# ----------------------------------------------------------------------------

# The model writer adds the last driver's lumped-load delay to the arrival
# at the unloaded pin, which leaves out the resistance of the partition's
# own wire to the pin in front of the outside load, and gives the driver's
# slew instead of the slew at the pin. Here the arrival and slew at the pin
# are measured under each load. Like the model writer, this runs without
# derates, because the top derates the view's delay arcs. A load set after
# the parasitics are read is timed as a lumped load on the driver, so the
# SPEF is read again after each load.
unset_timing_derate

set output_loads {1 4 10 20 40 80 160}
puts $out "loads $output_loads"

# Arrival at an output under the present load, by clock port and launching
# edge: the latest over the paths to it (side max) or the earliest (side
# min). A path launches on the falling edge where its register is one of
# the kit's falling-edge flops (DFFL, SDFL), since no clock tree here
# inverts. Path points count from the launching edge.
proc output_arrivals {port output_edge side} {
    set found [dict create]
    foreach end [find_timing_paths -${output_edge}_to $port -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 20 -unconstrained] {
        set clock [get_property $end startpoint_clock]
        if {$clock in {"" NULL}} continue
        set start [get_property $end startpoint]
        if {[get_full_name $start] in $::input_names} continue
        set cell [get_property [get_cells -of_objects $start] ref_name]
        set launch_edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
        set delay [get_property [lindex [get_property $end points] end] arrival]
        set key [list [clock_port $clock] $launch_edge]
        if {![dict exists $found $key] || [tcl::mathfunc::$side $delay [dict get $found $key]] == $delay} {
            dict set found $key $delay
        }
    }
    return $found
}

# Each output gets the latest arrival (output) and, for hold at the top, the
# earliest (output_min). A Liberty arc holds one table, which the top
# derates early and late alike, so a view with the latest arrival alone
# reads hold on the partition's outputs later than flat timing does (7.1 ps
# at FF on u_lane2/mark_num[4] in top run 17).
foreach load $output_loads {
    set_load $load $outputs
    read_spef [need_env SPEF]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach output_edge {rise fall} {
            foreach {side kind} {max output min output_min} {
                set slew [get_property $port slew_${side}_$output_edge]
                dict for {key delay} [output_arrivals $port $output_edge $side] {
                    puts $out [format "%s %s %s %s %s %s %.4f %.4f" $kind $name {*}$key \
                                   $output_edge $load $delay $slew]
                }
            }
        }
    }
}

puts $out "end"
close $out
file rename -force [need_env ARCS].tmp [need_env ARCS]
