# ============================================================================
# eco_clock.tcl
# Partition clock pins balanced on the extracted top
# ============================================================================

# Sourced by eco_repair.tcl in a session of its own, with the sign-off SDC
# and the extraction read. The tree was balanced on placement estimates and on
# the global routes, which put the partitions' pins up to 19 ps away from
# their extracted arrival (run 16: u_lane2 at 346.4 ps against the 330 ps
# share, 103.3 ps of skew across both levels at SS). Delay buffers ahead of
# the latest partition pin are taken out, one at a time, until the skew
# across both levels and every partition pin lie inside the targets by a
# margin, or the latest sinks are the top's own. The top's own sinks that
# come too early against the partitions' mean arrival are then delayed.

source $::env(TOP_FLOW)/clock_balance.tcl

set skew_window  [expr {100.0 - $::env(ECO_CLOCK_MARGIN)}]
set pin_share    [expr {330.0 - $::env(ECO_CLOCK_MARGIN)}]

# Earliest and latest clock tree paths inside the partition, slow view
set tree [view_tree_paths $::env(LANE_VIEWS)/tof_lane_slow.lib]

set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tof_lane"} {
        lappend lanes [$inst getName]
    }
}
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] ne "tof_lane"} {
        lappend top_pins $pin
    }
}

# Earliest and latest core_clk arrival over the pins. The registers behind
# the APB clock's mux are counted among core_clk's but take pclk in
# function, so only core_clk's own arrivals count.
proc top_range {pins} {
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin core_clk]
        if {$arrival eq ""} {
            continue
        }
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    return [list $low $high]
}

# Buffers that clock_balance.tcl put ahead of the pin buffer that drives a
# partition's clock pin, latest first
proc delay_buffers {lane} {
    set block  [ord::get_db_block]
    set driver [net_driver [[[$block findInst $lane] findITerm core_clk] getNet]]
    if {$driver eq "" || ![string match partition_clkbuf_* [$driver getName]]} {
        utl::error FLW 1125 "eco_clock: no partition clock buffer drives $lane/core_clk"
    }
    set prefix [$driver getName]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${prefix}_* $name] && [regexp {_(delay|trim)_([0-9]+)$} $name -> kind number]} {
            lappend names [list [expr {$kind eq "trim" ? 1000 + $number : $number}] $name]
        }
    }
    return [lmap item [lsort -integer -decreasing -index 0 $names] {lindex $item 1}]
}

# The buffer's loads move onto its input net, which is estimated again
proc remove_buffer {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    eco_estimate_nets [list [$input getName]]
}

# A delay buffer ahead of a pin, placed at a location where one is given,
# with the wires of its input and output nets estimated
proc delay_ahead {iterm name {location {}}} {
    set buffer [insert_ahead $iterm [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    if {[llength $location]} {
        $buffer setLocation {*}$location
    }
    eco_estimate_nets [list [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
    return $buffer
}

lassign [top_range $top_pins] top_low top_high
for {set round 0} {$round < 8} {incr round} {
    set pins [dict create]
    set low  $top_low
    set high $top_high
    set latest ""
    foreach lane $lanes {
        set arrival [clock_pin_arrival [get_pins $lane/core_clk] core_clk]
        dict set pins $lane $arrival
        set low  [expr {min($low, $arrival + [dict get $tree min])}]
        set lane_high [expr {$arrival + [dict get $tree max]}]
        if {$lane_high > $high} {
            set high $lane_high
            set latest $lane
        }
    }
    utl::info FLW 1122 [format "eco_clock: sinks %.1f to %.1f ps (%.1f ps), top %.1f to %.1f ps, pins %s" \
        $low $high [expr {$high - $low}] $top_low $top_high \
        [join [lmap {lane arrival} $pins {format "%s %.1f" $lane $arrival}] ", "]]

    # The latest partition, where it sets the skew or overruns its share
    set over ""
    foreach lane $lanes {
        if {[dict get $pins $lane] > $pin_share && ($over eq "" || [dict get $pins $lane] > [dict get $pins $over])} {
            set over $lane
        }
    }
    if {$over eq "" && ($latest eq "" || $high - $low <= $skew_window)} {
        break
    }
    set lane [expr {$over ne "" ? $over : $latest}]
    set buffers [delay_buffers $lane]
    if {![llength $buffers]} {
        utl::warn FLW 1123 "eco_clock: $lane is the latest and has no delay buffer left"
        break
    }
    remove_buffer [lindex $buffers 0]
    utl::info FLW 1124 "eco_clock: [lindex $buffers 0] removed ahead of $lane"
}

# ----------------------------------------------------------------------------
# Early partition pins
# ----------------------------------------------------------------------------

# A partition pin that lies well before the latest one widens the skew
# across both levels from below (release 1.0: u_lane0 at 278.2 ps against
# 299.0 to 316.2 ps in this session). Delay buffers go ahead of its pin
# buffer, one at a time, while the pin stays more than half a buffer's delay
# before the latest pin and inside its share. With this and the step below,
# the ECO of run 18's routed database gave 84.1 ps of skew across both
# levels and at most 47.9 ps between the top's sinks and a partition's mean
# in flat timing (106.9 ps and 71.2 ps after the release's ECO).
set pin_arrivals [dict create]
foreach lane $lanes {
    dict set pin_arrivals $lane [clock_pin_arrival [get_pins $lane/core_clk] core_clk]
}
set latest_pin [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
set added 0
foreach lane $lanes {
    set driver [net_driver [[[$block findInst $lane] findITerm core_clk] getNet]]
    set input  [$driver findITerm A]
    set step 16.0
    set count 0
    set before [dict get $pin_arrivals $lane]
    while {$count < 4} {
        set arrival [clock_pin_arrival [get_pins $lane/core_clk] core_clk]
        if {$latest_pin - $arrival < $step / 2 || $arrival + $step > $pin_share} {
            break
        }
        delay_ahead $input [$driver getName]_eco_delay_$added
        set step [expr {max(1.0, [clock_pin_arrival [get_pins $lane/core_clk] core_clk] - $arrival)}]
        incr added
        incr count
    }
    if {$count} {
        utl::info FLW 1129 [format "eco_clock: %s pin from %.1f to %.1f ps, %d buffers ahead of %s" $lane $before \
            [clock_pin_arrival [get_pins $lane/core_clk] core_clk] $count [$driver getName]]
    }
}

# ----------------------------------------------------------------------------
# The top's early sinks
# ----------------------------------------------------------------------------

# The specification holds the top's core_clk sinks within 50 ps of each
# partition's mean sink arrival. In top run 17 three sinks at the east end
# (the frame buffer SRAMs' clock pins and one register) lay 62.8 ps before
# the latest partition mean in flat timing, and every other sink within the
# share. Here a partition's mean is its pin's arrival plus the mean of its
# view's tree paths, which leaves out the partition's wire from the pin, as
# above, so the same margin stands inside the share. Each top sink earlier
# than the latest mean less that window gets delay buffers ahead of its own
# clock pin, one at a time, until it lies inside it. A sink later than the
# earliest mean plus the window would need an earlier branch, which this
# stage does not build; it is reported. On run 17's routed database the
# step moved five sinks by one buffer each, and flat timing then put the
# earliest top sink (a frame buffer register, 499.5 ps at SS) 47.5 ps before
# the latest partition mean; the session had put that mean 17.8 ps earlier
# than flat timing does, so the margin of 20 ps left 2.5 ps.
set offset_window [expr {50.0 - $::env(ECO_CLOCK_MARGIN)}]
set lane_insertion [view_insertion $::env(LANE_VIEWS)/tof_lane_slow.lib]

set means {}
foreach lane $lanes {
    lappend means [expr {[clock_pin_arrival [get_pins $lane/core_clk] core_clk] + $lane_insertion}]
}
set latest_mean   [tcl::mathfunc::max {*}$means]
set earliest_mean [tcl::mathfunc::min {*}$means]
set low_bound  [expr {$latest_mean - $offset_window}]
set high_bound [expr {$earliest_mean + $offset_window}]

# The top's register clock pins and its SRAMs' clock pins
set sinks [dict create]
foreach pin $top_pins {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
        foreach pin [get_pins -of_objects $cell -filter "name == clk"] {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set sinks [dict values $sinks]

set early {}
set late 0
foreach pin $sinks {
    set arrival [clock_pin_arrival $pin core_clk]
    if {$arrival eq ""} {
        continue
    }
    if {$arrival < $low_bound} {
        lappend early $pin
    }
    if {$arrival > $high_bound} {
        incr late
    }
}
utl::info FLW 1126 [format "eco_clock: partition means %.1f to %.1f ps, top sinks kept within %.1f to %.1f ps: %d early, %d late" \
    $earliest_mean $latest_mean $low_bound $high_bound [llength $early] $late]
if {[llength $early] > 64} {
    utl::error FLW 1127 "eco_clock: [llength $early] early top sinks, more than a delay buffer each can serve"
}

set index 0
foreach pin $early {
    set name  [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set before [clock_pin_arrival $pin core_clk]
    set count 0
    while {[clock_pin_arrival $pin core_clk] < $low_bound && $count < 4} {
        lassign [$iterm getAvgXY] found x y
        delay_ahead $iterm eco_sink_delay_$index [expr {$found ? [list $x $y] : {}}]
        incr index
        incr count
    }
    utl::info FLW 1128 [format "eco_clock: %s from %.1f to %.1f ps, %d buffers" $name $before \
        [clock_pin_arrival $pin core_clk] $count]
}
