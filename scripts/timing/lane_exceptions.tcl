# ============================================================================
# lane_exceptions.tcl
# Partition timing exceptions applied to one placed copy
# ============================================================================

# The top's SDC knows nothing of the crossings inside a partition, so flat
# timing would time them as synchronous paths. The exceptions of the
# partition's own SDC are therefore read again for each copy. Only the
# exception commands and the variables that they use are evaluated, with
# pin names under the copy's instance path and clock names as the top
# calls them. Exceptions on partition ports are left to the top's SDC,
# which bounds the same paths from its own ports.

namespace eval lane_sdc {
    variable instance ""
    variable clocks   {}
    variable skipped  {}

    proc get_pins {args} {
        variable instance
        set patterns [lindex $args end]
        set options  [lrange $args 0 end-1]
        set names {}
        foreach pattern $patterns {
            lappend names $instance/$pattern
        }
        set pins [::get_pins {*}$options $names]
        if {![llength $pins]} {
            error "no pin of $instance matches $patterns"
        }
        return $pins
    }

    proc get_clocks {args} {
        variable clocks
        set names {}
        foreach name [lindex $args end] {
            if {![dict exists $clocks $name]} {
                error "clock $name of the partition has no top clock"
            }
            lappend names [dict get $clocks $name]
        }
        return [::get_clocks {*}[lrange $args 0 end-1] $names]
    }

    proc get_ports {args} {
        return -code error -errorcode PORT "port exception"
    }
}

# Commands of the SDC file, one complete command each
proc sdc_commands {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel

    set commands {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {[info complete $command]} {
            set command [string trim $command]
            if {$command ne "" && ![string match "#*" $command]} {
                lappend commands $command
            }
            set command ""
        }
    }
    return $commands
}

proc promote_lane_exceptions {sdc instance clocks} {
    set lane_sdc::instance $instance
    set lane_sdc::clocks   $clocks

    set count 0
    foreach command [sdc_commands $sdc] {
        set word [lindex [split $command] 0]
        if {$word eq "set"} {
            # Literal values and pin lists only
            set value [string trim [join [lrange [split $command] 2 end]]]
            if {[string match {\[*} $value] && ![regexp {^\[get_pins } $value]} continue
            # Keep the partition's names out of the global namespace
            namespace eval lane_sdc [list variable [lindex [split $command] 1]]
        } elseif {$word ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
            continue
        }
        if {[catch {namespace eval lane_sdc $command} message options]} {
            if {[dict get $options -errorcode] eq "PORT"} {
                puts "lane_exceptions: $instance: left to the top: [string range $command 0 70]"
                continue
            }
            error "$instance: $command: $message"
        }
        if {$word ne "set"} {
            incr count
        }
    }
    puts "lane_exceptions: $instance: $count exceptions"
    return $count
}
