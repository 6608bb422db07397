# ============================================================================
# post_cts.tcl
# Taps balanced, partition clock pins on the trunk, then the common steps
# ============================================================================

source $::env(COMMON_FLOW)/clock_tree.tcl
source $::env(COMMON_FLOW)/report_stage.tcl
source $::env(TOP_FLOW)/clock_balance.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clones of the tap drivers
# ----------------------------------------------------------------------------

# The tree builder can clone a tap's driver for a few far sinks of the tap
# and leave the clone on the driver's input net, ahead of the tap and of the
# delay that the balance puts there: on the placement of commit 77251e3
# (whose top was stopped in its ECO), four frame buffer registers of the
# centre tap came out on clone_1_trunk_centre_1, clocked at 199 ps at SS
# where the tap's tree gave 540 ps. Each sink of such a clone moves to the
# nearest leaf buffer of the taps' trees, and the clone is removed. The
# cause was a tap bound that cut the frame buffer's cluster (pre_cts.tcl);
# with the bound in the gap, the tree builder made no clone on that
# placement (trial of commit ccdb4bc), and the step stays for a placement
# that gives one.
set tap_drivers [dict create]
foreach name $::tap_nets {
    dict set tap_drivers [[net_driver [$block findNet $name]] getName] $name
}
set tap_leaves {}
foreach name $::tap_nets {
    lappend tap_leaves {*}[clock_tree_leaves [$block findNet $name]]
}
if {[llength $tap_leaves] == 0} {
    utl::error FLW 1022 "post_cts: no leaf buffer below the taps"
}
foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    if {![dict exists $tap_drivers $original]} {
        utl::error FLW 1020 "post_cts: [$inst getName] is a clone of $original, which drives no tap"
    }
    set moved 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set nearest [nearest_inst $tap_leaves $x $y]
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    utl::info FLW 1021 "post_cts: $moved sinks of the clone of $original on the nearest tap leaves, clone removed"
}

# The partition pins' feeds and the balance estimate clock wires as the
# routed clock was extracted (clock_rc_begin), the rest as the flow does.
clock_rc_begin

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition pin gets a BUFx24 on the row nearest to it, fed from the
# nearest of the trunk's first nets (the root and each branch's first
# stage), so that the balance has room for delay buffers ahead of every
# pin. Fed from the trunk net nearest to the pin, the pin of u_lane3 had no
# delay buffer ahead of it on run 23 and came out at 332.7 ps against its
# 330 ps share; from the first nets, the global routes of run 23's
# placement left two or three delay buffers ahead of every pin and the
# registers of both levels at 501.7 ps against 536.4 ps.
set insertion    [view_insertion $::env(LANE_VIEWS)/tof_lane_slow.lib]
set pin_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_nets   {}
dict for {name nets} $::trunk_nets {
    lappend trunk_nets {*}[lrange $nets 0 [expr {min(1, [llength $nets] - 2)}]]
}
set partition_buffers {}
set index 0
foreach entry $::partition_clock_pins {
    set iterm [$block findITerm [join $entry /]]
    lassign [$iterm getAvgXY] found pin_x pin_y

    lassign [nearest_row_point $pin_x $pin_y] x y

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
set latest [balance_clock_targets [clock_targets $insertion] $delay_master delay -placement]
detailed_placement
utl::info FLW 1014 [format "post_cts: registers of both levels at %.1f ps at SS" $latest]
clock_rc_end

# ----------------------------------------------------------------------------
# APB clock in shift
# ----------------------------------------------------------------------------

# In shift the APB registers take the test clock through u_pclk_mux, whose
# test input joins the west branch of the trunk beside them: the latest net
# on the way from the mux to the west tap, delay buffers included, that
# brings their mean arrival in shift at least 16 ps ahead of the core
# registers' at SS, less half a buffer. Buffers then go in ahead of that
# input while they are earlier than that by more than half a buffer. The
# lead covers the west branch's long wires, which make the APB registers
# later at FF: balanced at SS, the crossings into pclk missed hold in shift
# by up to 21 ps, and on the west tap's own net the APB registers came out
# 131 ps late.

# The tree builder's long-wire repair may have buffered the root net on its
# way to the mux, so the input is found through buffers, and buffers that
# are left driving nothing are removed.
proc driven_from {net root} {
    while {$net ne "NULL"} {
        if {$net eq $root} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set root       [$block findNet core_clk_root]
set test_input ""
foreach inst [$block getInsts] {
    if {![string match u_pclk_mux/* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [driven_from [$iterm getNet] $root]} {
            set test_input $iterm
        }
    }
}
if {$test_input eq ""} {
    utl::error FLW 1015 "post_cts: no test input of u_pclk_mux driven from core_clk_root"
}
set old_net [$test_input getNet]
$test_input disconnect
while {$old_net ne $root && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $upstream
}

# Candidate nets: from the west tap back to the root through buffers
set candidates {}
set net [$block findNet tap_west]
while {$net ne "NULL"} {
    lappend candidates $net
    if {$net eq $root} {
        break
    }
    set driver [net_driver $net]
    set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
}

set apb_pins  [all_registers -clock pclk -clock_pins]
set core_pins [clock_pins_except core_clk $apb_pins]

proc shift_offset {core_pins apb_pins} {
    estimate_parasitics -placement
    return [expr {[mean_clock_pin_arrival $core_pins] - [mean_clock_pin_arrival $apb_pins]}]
}

set_case_analysis 1 [get_ports scan_mode]
set lead   16.0
set step   16.0
set chosen ""
set early  ""
foreach net $candidates {
    $test_input connect $net
    set offset [shift_offset $core_pins $apb_pins]
    if {$offset >= $lead - $step / 2 && ($chosen eq "" || $offset < $best)} {
        set chosen $net
        set best   $offset
    }
    if {$early eq "" || $offset > $early_offset} {
        set early        $net
        set early_offset $offset
    }
    $test_input disconnect
}
if {$chosen eq ""} {
    set chosen $early
    set best   $early_offset
}
$test_input connect $chosen

set count  0
set offset $best
while {$offset - $lead >= $step / 2 && $count < 16} {
    insert_ahead $test_input $delay_master pclk_test_delay_$count
    set before $offset
    set offset [shift_offset $core_pins $apb_pins]
    set step   [expr {max(1.0, $before - $offset)}]
    incr count
}
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
utl::info FLW 1016 [format "post_cts: APB clock's test input on %s and %d buffers, APB %+.1f ps from core in shift" \
    [$chosen getName] $count [expr {-$offset}]]

source $::env(COMMON_FLOW)/post_cts.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 4_cts
