# ============================================================================
# post_cts.tcl
# rx tree kept in the rx band, then the common repair and reports
# ============================================================================

source $::env(COMMON_FLOW)/clock_tree.tcl
source $::env(COMMON_FLOW)/report_stage.tcl

# ----------------------------------------------------------------------------
# rx tree
# ----------------------------------------------------------------------------

# Clock buffers join no region, so the rx tree's buffers are added to the rx
# band's group. Detailed placement then keeps them, and any that repair
# resizes, inside the band with their registers.
set block [ord::get_db_block]
set band  [$block findGroup rx_band]
set root  [$block findNet rx_clk_root]
if {$root eq "NULL"} {
    utl::error FLW 986 "post_cts: no net rx_clk_root"
}
set members 0
foreach inst [clock_tree_cells $root] {
    if {[$inst getGroup] eq "NULL"} {
        $band addInst $inst
        incr members
    }
}
utl::info FLW 987 "post_cts: $members rx tree cells in the rx band"

# ----------------------------------------------------------------------------
# rx clock mux test input
# ----------------------------------------------------------------------------

# The test input joins the net that the core tree's root buffer drives, so
# in shift the rx tree starts one buffer below the core_clk pin.
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$root_net eq "" || [llength $::rx_mux_test_pins] != 1} {
    utl::error FLW 991 "post_cts: no root buffer on core_clk for the rx clock mux"
}
foreach iterm $::rx_mux_test_pins {
    $iterm connect $root_net
}
utl::info FLW 992 "post_cts: rx clock mux test input on [$root_net getName]"

# ----------------------------------------------------------------------------
# Shift balance
# ----------------------------------------------------------------------------

# In shift the rx tree hangs below the mux, so its registers see the test
# clock about 100 ps after the core registers, and the pointer crossings,
# which are timed in shift alone, miss hold. Buffers go in between the core
# root net and the rest of the core tree, after the mux's tap, until the two
# trees' mean arrivals in shift lie within half a buffer of each other.
set rx_pins   [all_registers -clock rx_clk -clock_pins]
set core_pins [clock_pins_except core_clk $rx_pins]

set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_mode]
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_driver [$iterm getInst]
    }
}
set master [$root_driver getMaster]
set added  0
set step   0.0
while 1 {
    estimate_parasitics -placement
    set offset [expr {[mean_clock_pin_arrival $rx_pins] - [mean_clock_pin_arrival $core_pins]}]
    if {$added > 0 && $step == 0.0} {
        set step [expr {$previous - $offset}]
    }
    if {$offset <= 0.0 || ($step > 0.0 && $offset < $step / 2) || $added == 8} {
        break
    }
    set previous $offset

    set buffer [odb::dbInst_create $block $master shift_balance_$added]
    set output [odb::dbNet_create $block shift_balance_net_$added]
    $output setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $::rx_mux_test_pins} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$root_driver getLocation]
    $buffer setPlacementStatus PLACED
    incr added
}
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
utl::info FLW 994 [format "post_cts: %d buffers between the rx tap and the core tree, rx %+.1f ps from core in shift" \
    $added $offset]

source $::env(COMMON_FLOW)/post_cts.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 4_cts
