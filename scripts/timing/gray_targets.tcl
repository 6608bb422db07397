# ============================================================================
# gray_targets.tcl
# Delay and arrival spread of the Gray pointer bits
# ============================================================================

# Run in sta on the partition alone, in the functional mode. Any error
# ends the session with exit code 1, and the report ends with a line "end"
# only when the session has finished.

source [file join [file dirname [info script]] load_levels.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

set out [open [need_env REPORT] w]
puts $out "# Gray pointer bits of $level, mode $mode, corner $corner, in ps."
puts $out "# Data: launch clock pin to the first synchronizer flop's D, clock"
puts $out "# latency excluded, as set_max_delay -ignore_clock_latency reads it."
puts $out "# Arrival: launch clock arrival plus data, from the launch clock's edge"
puts $out "# at its source. Capture: clock arrival at the synchronizer flop."
puts $out "session $level $mode $corner"

# ----------------------------------------------------------------------------
# Pointer buses
# ----------------------------------------------------------------------------

# The synchronizer data pins of both stages are searched. Only the first
# stage has a path from the launch clock.
set buses {
    write rx_clk   u_buffer/u_wr_ptr_sync/*/D
    read  core_clk u_buffer/u_rd_ptr_sync/*/D
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        set edge [active_edge $pin]
        if {$edge ne ""} {
            return [list $pin $edge]
        }
    }
    error "[get_full_name $instance] has no clock pin"
}

sta::worst_slack_cmd max

foreach {bus launch_clock pattern} $buses {
    foreach data_pin [get_pins $pattern] {
        set end [lindex [find_timing_paths -path_delay max -from [get_clocks $launch_clock] \
                             -to $data_pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} continue

        set launch [get_cells -of_objects [get_property $end startpoint]]
        lassign [clock_pin $launch] launch_pin launch_edge
        set launch_arrival [dict get [clock_latencies $launch_pin $launch_edge] $launch_clock]

        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set data [expr {$arrival - $launch_arrival}]

        set capture [get_cells -of_objects $data_pin]
        lassign [clock_pin $capture] capture_pin capture_edge
        set capture_clock [get_name [get_property $end endpoint_clock]]
        set capture_arrival [dict get [clock_latencies $capture_pin $capture_edge] $capture_clock]

        puts $out [format "bit %s %s %s launch %.1f data %.1f arrival %.1f capture %.1f" \
                       $bus [get_full_name $launch] [get_full_name $capture] \
                       $launch_arrival $data $arrival $capture_arrival]
    }
}

puts $out "end"
close $out
