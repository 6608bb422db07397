# ============================================================================
# clock_balance.tcl
# Delay balance of the top's core_clk taps and partitions
# ============================================================================

source $::env(COMMON_FLOW)/clock_tree.tcl

# Earliest and latest clock tree paths of core_clk in a partition's view,
# as a dict with keys min and max
proc view_tree_paths {liberty} {
    set stream [open $liberty]
    set text   [read $stream]
    close $stream
    if {![regexp {pin\s*\("core_clk"\)(.*?)pin\s*\(} $text found body]} {
        utl::error FLW 1011 "clock_balance: no core_clk pin in $liberty"
    }
    set pattern {KIND_clock_tree_path;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\("([0-9.]+)"\)}
    set paths {}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $body found value]} {
            utl::error FLW 1012 "clock_balance: no $kind clock tree path of core_clk in $liberty"
        }
        dict set paths $kind $value
    }
    return $paths
}

# Clock arrival at the partition's registers beyond its core_clk pin: the
# mean of the slow view's earliest and latest clock tree paths
proc view_insertion {liberty} {
    set paths [view_tree_paths $liberty]
    return [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
}

# Clock wires estimated as the routed top's clock wires were extracted
# (clock_rc.tcl, fitted on an earlier routed top), for the balance alone.
# The platform's layer values, which both estimates otherwise use, put
# 0.17 to 0.19 fF/um on M4 and M5, where the extraction of run 18 gave
# its clock nets 0.11: every long clock wire was estimated slow, the east
# branch's 410 um trunk most, and the balance gave it too little delay.
proc clock_rc_begin {} {
    source $::env(TOP_FLOW)/clock_rc.tcl
    foreach {layer resistance capacitance} $::clock_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
}

# The flow's own estimate again: the platform's layers, clock wires on M5
proc clock_rc_end {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# A buffer of the given master between a pin and the net that drove it
proc insert_ahead {iterm master name} {
    set block  [ord::get_db_block]
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc tap_pins {name} {
    set pins {}
    foreach inst [clock_tree_cells [[ord::get_db_block] findNet tap_$name]] {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isClocked]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    foreach iterm [[[ord::get_db_block] findNet tap_$name] getITerms] {
        if {[$iterm isClocked]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# A partition's registers come out later than its pin's arrival plus its
# view's tree paths, which leave out the partition's own wire from the pin:
# flat timing of run 16 put them 12.6 ps later at SS. Counted into each
# partition's target, it brings the partitions' mean arrival to the top's;
# left out, the partitions' means came out 14 to 21 ps after the top's and
# their pins over the 330 ps share (run 23).
set ::partition_pin_offset 12.6

# Targets to balance: each tap's register clock pins and each partition
# pin, with the pin ahead of which delay goes and the arrival added beyond
# the pins. Taps are the nets tap_*, partitions the buffers partition_clkbuf_*.
proc clock_targets {insertion} {
    set block   [ord::get_db_block]
    set targets [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {^tap_[a-z]+$} $name]} {
            continue
        }
        set input [[net_driver $net] findITerm A]
        dict set targets $name [list [tap_pins [string range $name 4 end]] $input 0.0]
    }
    foreach inst [$block getInsts] {
        if {![regexp {^partition_clkbuf_[0-9]+$} [$inst getName]]} {
            continue
        }
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        dict set targets [$inst getName] [list $pins [$inst findITerm A] \
                                              [expr {$insertion + $::partition_pin_offset}]]
    }
    if {[dict size $targets] != 8} {
        utl::error FLW 1017 "clock_balance: [dict size $targets] targets, not 4 taps and 4 partitions"
    }
    return $targets
}

proc target_arrival {target} {
    lassign $target pins input offset
    return [expr {[mean_clock_pin_arrival $pins] + $offset}]
}

# Delay buffers ahead of every target but the latest, until each lies
# within half a buffer's delay of it. Returns the latest arrival.
proc balance_clock_targets {targets master suffix parasitics} {
    estimate_parasitics $parasitics
    set latest 0.0
    dict for {name target} $targets {
        set latest [expr {max($latest, [target_arrival $target])}]
    }
    dict for {name target} $targets {
        set input [lindex $target 1]
        set count 0
        set step  16.0
        while 1 {
            set arrival [target_arrival $target]
            if {$latest - $arrival < $step / 2 || $count == 16} {
                break
            }
            insert_ahead $input $master ${name}_${suffix}_$count
            estimate_parasitics $parasitics
            set step [expr {max(1.0, [target_arrival $target] - $arrival)}]
            incr count
        }
        utl::info FLW 1013 [format "clock_balance: %-20s %2d %s buffers, %+.1f ps from the latest" $name $count \
            $suffix [expr {[target_arrival $target] - $latest}]]
    }
    return $latest
}

# Delay buffers by the deficit of each target on the global routes, each
# worth the given step. Returns the latest arrival.
proc trim_clock_targets {targets master suffix step} {
    set latest 0.0
    set arrivals [dict create]
    dict for {name target} $targets {
        dict set arrivals $name [target_arrival $target]
        set latest [expr {max($latest, [dict get $arrivals $name])}]
    }
    dict for {name target} $targets {
        set count [expr {int(round(($latest - [dict get $arrivals $name]) / $step))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_ahead [lindex $target 1] $master ${name}_${suffix}_$index
        }
        utl::info FLW 1018 [format "clock_balance: %-20s %+.1f ps from the latest, %d %s buffers" $name \
            [expr {[dict get $arrivals $name] - $latest}] $count $suffix]
    }
    return $latest
}
