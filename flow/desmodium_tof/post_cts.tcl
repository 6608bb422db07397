# ============================================================================
# post_cts.tcl
# Taps balanced, partition clock pins on the trunk, then the common steps
# ============================================================================

source $::env(COMMON_FLOW)/clock_tree.tcl
source $::env(COMMON_FLOW)/report_stage.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set_propagated_clock [all_clocks]

# Clock arrival at the partition's registers beyond its core_clk pin: the
# mean of the slow view's earliest and latest clock tree paths
proc view_insertion {liberty} {
    set stream [open $liberty]
    set text   [read $stream]
    close $stream
    if {![regexp {pin\("core_clk"\)(.*?)pin\(} $text found body]} {
        utl::error FLW 1011 "post_cts: no core_clk pin in $liberty"
    }
    set values {}
    foreach pattern {
        {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
        {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    } {
        if {![regexp $pattern $body found value]} {
            utl::error FLW 1012 "post_cts: no clock tree path of core_clk in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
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

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition pin gets a BUFx24 on the row nearest to it, fed from the
# trunk net nearest to that row, so that it sees the clock as early as the
# trunk allows. The tap nets are left out, since delay goes in ahead of the
# taps.
set insertion    [view_insertion $::env(LANE_VIEWS)/tof_lane_slow.lib]
set pin_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_nets   {}
dict for {name nets} $::trunk_nets {
    lappend trunk_nets {*}[lrange $nets 0 end-1]
}
set partition_buffers {}
set index 0
foreach entry $::partition_clock_pins {
    set iterm [$block findITerm [join $entry /]]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set gap ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - 1)}]
        set row_y [expr {min(max($pin_y, [$box yMin]), [$box yMax] - 1)}]
        set length [expr {abs($row_x - $pin_x) + abs($row_y - $pin_y)}]
        if {$gap eq "" || $length < $gap} {
            set gap $length
            set x   $row_x
            set y   [$box yMin]
        }
    }

    set nearest ""
    foreach net [lsort -unique $trunk_nets] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$nearest eq "" || $length < $distance} {
                set nearest  $net
                set distance $length
            }
        }
    }

    set buffer [odb::dbInst_create $block $pin_master partition_clkbuf_$index]
    set output [odb::dbNet_create $block partition_clk_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend partition_buffers [list $buffer $iterm]
    incr index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every tap's registers and every partition's registers are brought to the
# latest of them at SS, by BUFx12f delay buffers ahead of the tap or of the
# partition pin's buffer, to within half a buffer's delay.
set targets [dict create]
foreach {name low high} $::tap_bounds {
    dict set targets tap_$name [list [tap_pins $name] [lindex [[$block findNet tap_$name] getITerms] 0] 0.0]
}
foreach entry $partition_buffers {
    lassign $entry buffer iterm
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict set targets [$buffer getName] [list [list $pin] [$buffer findITerm A] $insertion]
}

# The tap buffer's input is the pin that delay goes ahead of
dict for {name target} $targets {
    if {[string match tap_* $name]} {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set tap_input [[$iterm getInst] findITerm A]
            }
        }
        dict set targets $name [lreplace $target 1 1 $tap_input]
    }
}

proc target_arrival {target} {
    lassign $target pins input offset
    return [expr {[mean_clock_pin_arrival $pins] + $offset}]
}

set latest 0.0
dict for {name target} $targets {
    set latest [expr {max($latest, [target_arrival $target])}]
}
set added 0
dict for {name target} $targets {
    set input [lindex $target 1]
    set count 0
    set step  16.0
    while 1 {
        set arrival [target_arrival $target]
        if {$latest - $arrival < $step / 2 || $count == 16} {
            break
        }
        set before $arrival
        insert_ahead $input $delay_master ${name}_delay_$count
        estimate_parasitics -placement
        set step [expr {max(1.0, [target_arrival $target] - $before)}]
        incr count
        incr added
    }
    utl::info FLW 1013 [format "post_cts: %-20s %2d delay buffers, %+.1f ps from the latest" $name $count \
        [expr {[target_arrival $target] - $latest}]]
}
detailed_placement
utl::info FLW 1014 [format "post_cts: %d delay buffers, registers of both levels at %.1f ps at SS" $added $latest]

# ----------------------------------------------------------------------------
# APB clock in shift
# ----------------------------------------------------------------------------

# In shift the APB registers take the test clock through u_pclk_mux, whose
# test input joins the west tap's net beside them. Buffers go in ahead of
# that input until their mean arrival in shift lies within half a buffer of
# the core registers', so that the APB crossings hold in shift.
set test_input ""
foreach iterm [[$block findNet core_clk_root] getITerms] {
    if {[$iterm isInputSignal] && [string match u_pclk_mux/* [[$iterm getInst] getName]]} {
        set test_input $iterm
    }
}
if {$test_input eq ""} {
    utl::error FLW 1015 "post_cts: no test input of u_pclk_mux on core_clk_root"
}
$test_input disconnect
$test_input connect [$block findNet tap_west]

set apb_pins  [all_registers -clock pclk -clock_pins]
set apb_names [dict create]
foreach pin $apb_pins {
    dict set apb_names [get_full_name $pin] 1
}
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![dict exists $apb_names [get_full_name $pin]]} {
        lappend core_pins $pin
    }
}

set_case_analysis 1 [get_ports scan_mode]
set count 0
set step  16.0
while 1 {
    estimate_parasitics -placement
    set offset [expr {[mean_clock_pin_arrival $core_pins] - [mean_clock_pin_arrival $apb_pins]}]
    if {$offset < $step / 2 || $count == 16} {
        break
    }
    insert_ahead $test_input $delay_master pclk_test_delay_$count
    estimate_parasitics -placement
    set step [expr {max(1.0, $offset - ([mean_clock_pin_arrival $core_pins] - [mean_clock_pin_arrival $apb_pins]))}]
    incr count
}
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
utl::info FLW 1016 [format "post_cts: %d buffers ahead of the APB clock's test input, APB %+.1f ps from core in shift" \
    $count [expr {-$offset}]]

source $::env(COMMON_FLOW)/post_cts.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 4_cts
