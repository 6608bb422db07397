# ============================================================================
# post_global_place.tcl
# Guides released, port buffers and scan chains of the top
# ============================================================================

source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/port_buffers.tcl

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# The guides have done their work in global placement. The detailed placer
# treats a region's sites as its members' only, so the repair buffers, which
# join no group, could not be legalized in the strip. Every guide is removed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------

# The top's own four chains (scan_in[19:16]) never mix the core_clk and pclk
# trees, so that shift has no hold path between them and the flow times each
# link with its functional clock. The partitions' chains are their own.
# all_registers follows the clock network past the muxes' held selects, so
# core_clk also reaches the pclk flops through u_pclk_mux's test input. The
# core chains take every scan flop that is not on pclk.
set band 2.7
set pclk_flops [scan_flops_of pclk rise]
set core_flops [scan_flops_except [list $pclk_flops]]

# The chains' ports are on the west edge. The order runs over bands of 2.7 um
# from the north edge down, west to east and back, so that it is at the west
# end after every second band, and every chain starts and ends there. Flops
# below the partitions' top edge stand in the channels between macros, and
# would end the last chain at the east end. Each channel's flops are visited
# instead as one excursion down the channel, from the strip flop nearest to
# its mouth.
proc west_order {flops band_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_um * $dbu)}]
    set top   [[$block getCoreArea] yMax]
    set floor 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tof_lane"} {
            set floor [expr {max($floor, [[$inst getBBox] yMax])}]
        }
    }

    set keyed {}
    set low   {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$y < $floor} {
            lappend low [list $x $y $inst]
            continue
        }
        lappend keyed [list [expr {($top - $y) / $band}] $x $inst]
    }

    # A last band that would run west to east joins the band above it
    set last_row [tcl::mathfunc::max {*}[lmap item $keyed {lindex $item 0}]]
    set keyed [lmap item $keyed {
        lassign $item row x inst
        if {$row == $last_row && $row % 2 == 0 && $row > 0} {
            set row [expr {$row - 1}]
        }
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set order {}
    set rows {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
        lappend rows [lindex $item 0]
    }

    # Channels: low flops split where x jumps by more than 20 um
    set channels {}
    set channel  {}
    set last_x   ""
    foreach item [lsort -integer -index 0 $low] {
        if {$last_x ne "" && [lindex $item 0] - $last_x > 20 * $dbu} {
            lappend channels $channel
            set channel {}
        }
        lappend channel $item
        set last_x [lindex $item 0]
    }
    if {[llength $channel]} {
        lappend channels $channel
    }

    foreach channel $channels {
        set sum 0
        foreach item $channel {
            incr sum [lindex $item 0]
        }
        set mouth_x [expr {$sum / [llength $channel]}]
        set nearest 0
        set distance ""
        for {set index 0} {$index < [llength $order]} {incr index} {
            lassign [[lindex $order $index] getLocation] x y
            set length [expr {abs($x - $mouth_x) + abs($y - $floor)}]
            if {$distance eq "" || $length < $distance} {
                set nearest  $index
                set distance $length
            }
        }
        set visit {}
        foreach item [lsort -integer -decreasing -index 1 $channel] {
            lappend visit [lindex $item 2]
        }
        set row   [lindex $rows $nearest]
        set order [linsert $order [expr {$nearest + 1}] {*}$visit]
        set rows  [linsert $rows [expr {$nearest + 1}] {*}[lrepeat [llength $visit] $row]]
        utl::info FLW 955 [format "post_global_place: %d channel flops at x %.1f um visited from the strip" \
            [llength $visit] [expr {double($mouth_x) / $dbu}]]
    }
    return [list $order $rows]
}

# Split points where the order turns at the west end, nearest equal lengths
proc west_split {order rows count} {
    set turns {}
    for {set index 1} {$index < [llength $order]} {incr index} {
        set before [lindex $rows [expr {$index - 1}]]
        if {$before % 2 == 1 && [lindex $rows $index] != $before} {
            lappend turns $index
        }
    }
    set total [llength $order]
    set cuts {0}
    for {set chain 1} {$chain < $count} {incr chain} {
        set target [expr {$chain * $total / $count}]
        set best [expr {$target}]
        set distance $total
        foreach turn $turns {
            if {$turn > [lindex $cuts end] && abs($turn - $target) < $distance} {
                set best $turn
                set distance [expr {abs($turn - $target)}]
            }
        }
        lappend cuts $best
    }
    lappend cuts $total
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    }
    return $chains
}

lassign [west_order $core_flops $band] core_order core_rows
lassign [west_order $pclk_flops $band] pclk_order pclk_rows

set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr total
    }
}
if {[llength $core_flops] != [llength [scan_flops_of core_clk rise]] - [llength $pclk_flops]} {
    utl::error FLW 951 "post_global_place: $total scan flops, [llength $pclk_order] on pclk,\
        [llength $core_order] left, not all on core_clk"
}

# Four chains, shared between the domains so that the longest is shortest
set chain_count 4
set best_length $total
for {set pclk_chains 1} {$pclk_chains < $chain_count} {incr pclk_chains} {
    set pclk_length [expr {int(ceil(double([llength $pclk_order]) / $pclk_chains))}]
    set core_length [expr {int(ceil(double([llength $core_order]) / ($chain_count - $pclk_chains)))}]
    set length [expr {max($pclk_length, $core_length)}]
    if {$length < $best_length} {
        set best_length $length
        set best_pclk $pclk_chains
    }
}

set chains [concat [west_split $pclk_order $pclk_rows $best_pclk] \
                   [west_split $core_order $core_rows [expr {$chain_count - $best_pclk}]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set first_bit 16
set ports {}
set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bit [expr {$first_bit + $index}]
    set chain [scan_fix_end [lindex $chains $index]]
    scan_connect_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $chain
    lappend ports [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
    lappend stitched $chain
}
scan_write_report $::env(REPORTS_DIR)/scan_chains.txt $stitched $ports
utl::info FLW 952 "post_global_place: $best_pclk pclk and [expr {$chain_count - $best_pclk}] core chains\
    of [lmap chain $stitched {llength $chain}] flops"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input but the clocks, the top's own scan inputs now among them
buffer_unbuffered_inputs [lindex $::env(HOLD_BUF_CELL) 0] {core_clk pclk scan_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}

estimate_parasitics -placement
