# ============================================================================
# clock_nets.tcl
# Clock path of chosen sinks, stage by stage: net, driver, wire and cell
# delay, slew and wire load
# ============================================================================

# Sourced in openroad or sta once the design, its parasitics and the SDC are
# read. Arrivals are the latest of the named clock, derates included, as in
# clock_pin_arrival. The table lets the same sinks be compared between two
# sources of parasitics, such as the global routes and an extraction.

# Latest arrival of a clock at a pin, "" where it does not reach it
proc clock_net_arrival {pin clock} {
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                continue
            }
            if {$latest eq "" || [$path arrival] > $latest} {
                set latest [$path arrival]
            }
        }
        $paths finish
    }
    return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

proc clock_net_slew {pin} {
    return [get_property $pin slew_max_rise]
}

# Wire capacitance of a net in fF and its pin count, from report_net
proc clock_net_load {net} {
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set text [sta::redirect_string_end]
    set wire ""
    regexp {Wire capacitance:\s*([0-9.]+(?:e[+-]?[0-9]+)?)} $text -> wire
    return $wire
}

# Stages from the clock's source to a sink pin, source first: for each, the
# net, its driving pin, and the pin of the path on it
proc clock_net_stages {sink clock} {
    set stages {}
    set pin $sink
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            foreach port [get_ports -quiet -of_objects $net] {
                set driver [sta::get_port_pin $port]
            }
            set stages [linsert $stages 0 [list $net $driver $pin]]
            break
        }
        set stages [linsert $stages 0 [list $net $driver $pin]]
        # Back through the driver's input that the clock reaches latest
        set cell [get_cells -of_objects $driver]
        set next ""
        set best ""
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            set arrival [clock_net_arrival $input $clock]
            if {$arrival ne "" && ($best eq "" || $arrival > $best)} {
                set next  $input
                set best  $arrival
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return $stages
}

# Sinks to report by default: the earliest two and the latest of the top's
# own register and SRAM clock pins, and every partition's clock pin. An SRAM
# clock pin that the timer also counts among the registers' is taken once.
proc clock_net_default_sinks {clock} {
    sta::worst_slack_cmd max
    set pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "tof_lane"} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach cell [get_cells -quiet -filter "ref_name=~fakeram*" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==clk"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    set arrivals {}
    foreach pin [dict values $pins] {
        set arrival [clock_net_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend arrivals [list $pin $arrival]
        }
    }
    if {[llength $arrivals] < 3} {
        error "clock_net_default_sinks: [llength $arrivals] top sinks of $clock"
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set sinks [list [lindex $arrivals 0 0] [lindex $arrivals 1 0] [lindex $arrivals end 0]]
    foreach cell [get_cells -quiet -filter "ref_name==tof_lane" *] {
        lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name==$clock"]
    }
    return $sinks
}

# Table of each sink pin's stages to a channel
proc clock_net_table {out sinks clock} {
    sta::worst_slack_cmd max
    puts $out [format "# %-44s %-28s %4s %8s %8s %8s %8s %8s" net driver_cell fo wire_fF cell_ps wire_ps slew_ps arr_ps]
    foreach pin $sinks {
        puts $out "sink [get_full_name $pin] [format %.1f [clock_net_arrival $pin $clock]]"
        set previous ""
        foreach stage [clock_net_stages $pin $clock] {
            lassign $stage net driver load
            set out_arrival [clock_net_arrival $driver $clock]
            set in_arrival  [clock_net_arrival $load $clock]
            if {[$driver instance] eq [sta::top_instance]} {
                set master port
                set cell_delay 0.0
            } else {
                set master [get_property [get_cells -of_objects $driver] ref_name]
                set cell_delay [expr {$previous eq "" ? 0.0 : $out_arrival - $previous}]
            }
            set fanout [llength [get_pins -quiet -of_objects $net]]
            puts $out [format "  %-44s %-28s %4d %8s %8.1f %8.1f %8.1f %8.1f" [get_full_name $net] $master \
                [expr {$fanout - 1}] [clock_net_load $net] $cell_delay [expr {$in_arrival - $out_arrival}] \
                [clock_net_slew $load] $in_arrival]
            set previous $in_arrival
        }
    }
}

# The table to a file, for the sinks in CLOCK_NET_SINKS or the default
# ones, and in openroad each net's length by layer in the log, on the
# global routes or the detailed ones (route: global_route, detailed_route)
proc clock_net_report {file clock {route ""}} {
    if {[info exists ::env(CLOCK_NET_SINKS)] && $::env(CLOCK_NET_SINKS) ne ""} {
        set sinks {}
        foreach name $::env(CLOCK_NET_SINKS) {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "clock_net_report: no single pin $name"
            }
            lappend sinks $pin
        }
    } else {
        set sinks [clock_net_default_sinks $clock]
    }
    set out [open $file w]
    clock_net_table $out $sinks $clock
    close $out
    if {$route ne ""} {
        set nets {}
        foreach sink $sinks {
            foreach stage [clock_net_stages $sink $clock] {
                lappend nets [get_full_name [lindex $stage 0]]
            }
        }
        foreach net [lsort -unique $nets] {
            report_wire_length -net $net -$route -verbose
        }
    }
}
