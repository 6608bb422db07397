# ============================================================================
# pre_cts.tcl
# core_clk trunk and taps of the top ahead of the tree
# ============================================================================

source $::env(COMMON_FLOW)/pre_cts.tcl
source $::env(COMMON_FLOW)/port_buffers.tcl

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# A chain whose last flop lies near its pin gets no repair buffer on the
# way. Only the scan outputs are taken: the constant AXI data bits share one
# tie net, which a buffer per port turned into loops.
buffer_unbuffered_outputs BUFx2_ASAP7_75t_R {scan_out*}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set root  [$block findNet core_clk_root]
if {$root eq "NULL"} {
    utl::error FLW 1001 "pre_cts: no net core_clk_root"
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder clocks the partitions from a macro tree of its own and
# delays the register tree to match their insertion, which left the top's
# registers 160 ps apart and up to 780 ps from the pin at SS. The partition
# pins are detached here and driven from the trunk once the register trees
# are built (post_cts.tcl).
set ::partition_clock_pins {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "tof_lane"} {
        lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
}
foreach entry $::partition_clock_pins {
    [$block findITerm [join $entry /]] disconnect
}
if {[llength $::partition_clock_pins] != 4} {
    utl::error FLW 1002 "pre_cts: [llength $::partition_clock_pins] partition clock pins on core_clk_root, not 4"
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# The top's registers stand in four clusters along the strip: the APB side
# at the west end, the deskew and lane interface, the CORDICs and unwrap in
# the centre, and the frame buffer logic at the east end. Each cluster gets
# a tap of its own, and the tree builder builds a tree below each tap only.
# The bound between the centre and the east end lies in the gap between the
# two clusters, which holds no register from about 500 to 620 um. At 700 um
# it cut the frame buffer's cluster: on the placement of commits 77251e3 to
# eea29b7, four frame buffer registers at 638 to 659 um fell to the centre
# tap, 235 um from its centre, and the tree builder cloned the tap's driver
# for them ahead of the balance's delay (see post_cts.tcl).
set ::tap_bounds {west 0 170 lanes 170 320 centre 320 560 east 560 100000}

set members [dict create]
foreach iterm [$root getITerms] {
    if {![$iterm isClocked]} {
        continue
    }
    set x [expr {double([lindex [$iterm getAvgXY] 1]) / $dbu}]
    foreach {name low high} $::tap_bounds {
        if {$x >= $low && $x < $high} {
            dict lappend members $name $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs from the clock mux to each tap with a BUFx24 at most every
# 120 um. The wire then takes about half of each stage's delay, so that the
# longest branch comes out about 40 ps late at FF when all are balanced at
# SS; at 60 um the extra stages took the registers past 600 ps at SS.
set mux_x ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] mux_x mux_y
    }
}
if {$mux_x eq ""} {
    utl::error FLW 1003 "pre_cts: core_clk_root has no driver"
}

set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set step         [expr {120 * $dbu}]
set ::tap_nets   {}
set ::trunk_nets [dict create]
foreach {name low high} $::tap_bounds {
    if {![dict exists $members $name]} {
        utl::error FLW 1004 "pre_cts: no registers in the $name group"
    }
    set sinks [dict get $members $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set tap_x [expr {$sum_x / [llength $sinks]}]
    set tap_y [expr {$sum_y / [llength $sinks]}]

    set length [expr {abs($tap_x - $mux_x) + abs($tap_y - $mux_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
    set input  $root
    set nets   [list $root]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {round($mux_x + $fraction * ($tap_x - $mux_x))}]
        set y [expr {round($mux_y + $fraction * ($tap_y - $mux_y))}]
        set buffer [odb::dbInst_create $block $trunk_master trunk_${name}_$stage]
        set output [odb::dbNet_create $block [expr {$stage == $stages ? "tap_$name" : "trunk_${name}_net_$stage"}]]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] \
                            [expr {min(max($y, [$core yMin]), [$core yMax])}]
        $buffer setPlacementStatus PLACED
        set input $output
        lappend nets $output
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input
    }
    lappend ::tap_nets [$input getName]
    dict set ::trunk_nets $name $nets
    utl::info FLW 1005 [format "pre_cts: %-6s tap %d registers, %d trunk buffers, %.0f um from the mux" \
        $name [llength $sinks] $stages [expr {double($length) / $dbu}]]
}
detailed_placement

# The tree builder builds below the taps and the APB clock alone, so the
# trunk is kept as placed.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
    -buf_list BUFx12f_ASAP7_75t_L -clk_nets [concat $::tap_nets pclk_root]]
