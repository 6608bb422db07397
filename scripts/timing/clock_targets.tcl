# ============================================================================
# clock_targets.tcl
# Clock insertion and skew of one mode and corner
# ============================================================================

# Run in sta. Any error ends the session with exit code 1, and the report
# ends with a line "end" only when the session has finished.

source [file join [file dirname [info script]] load_levels.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

set out [open [need_env REPORT] w]
puts $out "# Clock arrival of $level, mode $mode, corner $corner, in ps."
puts $out "# Arrival: late clock arrival at a sink's clock pin on its active edge,"
puts $out "# derates included, from the clock's edge at its source port."
puts $out "# Sinks: clock pins of every register and SRAM that the clock reaches."
puts $out "# Skew: latest minus earliest arrival over the sinks of one clock."
puts $out "# Boundary: latest arrival at the cell inputs that a partition's clock"
puts $out "# pin drives, so the wire from the pin counts at the top; on the partition"
puts $out "# alone, at the cell inputs that its clock ports drive."
puts $out "session $level $mode $corner"

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# SRAM clock pins are also taken by their clock-to-output arcs, in case a
# view is not counted among the registers. Each pin is kept once.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
    if {![string match fakeram* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[active_edge $pin] ne ""} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set sinks [dict values $sinks]

# Group of a sink: its partition copy, or the level's own logic
proc sink_group {pin} {
    if {$::level eq "tof_lane"} {
        return tof_lane
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_lane\d+)/} $name -> lane] && $lane in $::lanes} {
        return $lane
    }
    return top
}

set arrivals {}
foreach pin $sinks {
    set edge [active_edge $pin]
    if {$edge eq ""} continue
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    dict for {clock latency} [clock_latencies $pin $edge] {
        dict lappend arrivals [list $clock [sink_group $pin]] [list $latency $kind [get_full_name $pin]]
    }
}

foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock group
    set entries [lsort -real -index 0 [dict get $arrivals $key]]
    set total 0.0
    set srams 0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
        if {[lindex $entry 1] eq "sram"} {
            incr srams
        }
    }
    set first [lindex $entries 0]
    set last  [lindex $entries end]
    puts $out [format "group %s %s sinks %d srams %d min %.1f max %.1f mean %.1f min_pin %s max_pin %s" \
                   $clock $group [llength $entries] $srams \
                   [lindex $first 0] [lindex $last 0] [expr {$total / [llength $entries]}] \
                   [lindex $first 2] [lindex $last 2]]
}

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# Latest arrival at the cell inputs that a clock net drives, by clock
proc net_boundary {net inside} {
    set latest {}
    foreach pin [get_pins -of_objects $net] {
        if {![string match $inside [get_full_name $pin]]} continue
        if {[get_property $pin direction] ne "input"} continue
        dict for {clock latency} [clock_latencies $pin rise] {
            if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} {
                dict set latest $clock $latency
            }
        }
    }
    return $latest
}

# At the top, each partition copy's clock pins. On the partition alone, its
# clock ports: the arrival there includes the SDC's driving cell, which
# stands for the top's clock driver outside the partition.
if {$level eq "desmodium_tof"} {
    foreach lane $lanes {
        foreach port {core_clk rx_clk} {
            dict for {clock latency} [net_boundary [get_nets $lane/$port] $lane/*] {
                puts $out [format "boundary %s %s %s %.1f" $clock $lane $port $latency]
            }
        }
    }
} else {
    foreach port {core_clk rx_clk} {
        dict for {clock latency} [net_boundary [get_nets $port] *] {
            puts $out [format "boundary %s tof_lane %s %.1f" $clock $port $latency]
        }
    }
}

puts $out "end"
close $out
