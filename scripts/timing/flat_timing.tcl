# ============================================================================
# flat_timing.tcl
# Setup and hold of one mode and corner across both levels
# ============================================================================

# Run in sta. Any error ends the session with exit code 1, and the report
# ends with a line "end" only when the session has finished.

source [file join [file dirname [info script]] load_levels.tcl]

set out [open [need_env REPORT] w]
puts $out "# Flat timing of $level, mode $mode, corner $corner. Times in ps."
puts $out "session $level $mode $corner"

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Paths from unclocked inputs, such as a reset bounded by set_max_delay,
# have no start clock
proc clock_name {clock} {
    return [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every driver with a load must carry parasitics. The tree builder's dummy
# loads drive nothing and have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat_timing: report_parasitic_annotation gave no count"
    exit 1
}
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr loaded
    } else {
        incr unloaded
    }
}
puts $out "parasitics unannotated $loaded unloaded $unloaded partial $partial"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set path_count 10

foreach check {setup hold} delay {max min} {
    set wns [ps [sta::worst_slack_cmd $delay]]
    set tns [ps [sta::total_negative_slack_cmd $delay]]
    set failing [find_timing_paths -path_delay $delay -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]
    puts $out "$check wns $wns tns $tns failing_endpoints [llength $failing]"

    set ends [find_timing_paths -path_delay $delay -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
        incr rank
        puts $out [format "path %s %d %s %s %s %s %s" $check $rank \
                       [format %.1f [get_property $end slack]] \
                       [clock_name [get_property $end startpoint_clock]] \
                       [clock_name [get_property $end endpoint_clock]] \
                       [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]]
    }
}

# ----------------------------------------------------------------------------
# Paths inside each partition
# ----------------------------------------------------------------------------

# Register to register within one copy, for comparing hold with the
# partition timed alone
set partitions [expr {$level eq "desmodium_tof" ? $lanes : [list tof_lane]}]
set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]

proc under {pins pattern} {
    set found {}
    foreach pin $pins {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

foreach partition $partitions {
    set prefix [expr {$level eq "desmodium_tof" ? "$partition/*" : "*"}]
    set from [under $clock_pins $prefix]
    set to   [under $data_pins $prefix]
    foreach check {setup hold} delay {max min} {
        set end [lindex [find_timing_paths -path_delay $delay -from $from -to $to \
                             -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        set slack [expr {$end eq "" ? "none" : [format %.1f [get_property $end slack]]}]
        puts $out "internal $check $partition $slack"
    }
}

puts $out "end"
close $out
