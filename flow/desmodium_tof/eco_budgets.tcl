# ============================================================================
# eco_budgets.tcl
# Reference pins of the port budgets, as sign-off's one-corner session
# chooses them, for one ECO repair session
# ============================================================================

# Run with CORNERS=slow only, on the database and parasitics of the repair
# session that follows. The sign-off SDC's at_mean_arrival chooses each
# clock's reference pin from the corners loaded: sign-off loads one, the
# repair sessions three, and on run 18's routed top they chose pins 3.5 ps
# apart in launch arrival at SS. The pins chosen here are written as
# ::port_budget_pins, which the repair session sets before it reads the SDC.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW)/eco.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets of earlier sessions are estimated with the fitted clock wire
# RC, as in eco_repair.tcl, which says why
source $::env(TOP_FLOW)/clock_balance.tcl
clock_rc_begin

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 1131 "eco_budgets: one corner wanted, not $::env(CORNERS)"
}

# As in eco_repair.tcl: the extraction, nets of earlier sessions estimated,
# the SDC on the built tree, and the extraction again after it
set earlier [eco_read_names $::env(ECO_CHANGES_IN)]
eco_read_parasitics $::env(ECO_SPEF)
eco_estimate_nets $earlier
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(ECO_SDC)
cd $here
set_propagated_clock [all_clocks]
eco_read_parasitics $::env(ECO_SPEF)
eco_estimate_nets $earlier

# Every clock with registers: its budget's reference pin, if it has one
set out [open $::env(ECO_BUDGETS_OUT) w]
puts $out "# Reference pins of the port budgets, $::env(ECO_MODE), chosen with $::env(CORNERS) alone"
set count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [all_registers -clock $name]] == 0} {
        continue
    }
    set budget [port_budget $name]
    set index  [lsearch -exact $budget -reference_pin]
    if {$index < 0} {
        continue
    }
    set pin [get_full_name [lindex $budget [expr {$index + 1}]]]
    puts $out [list set ::port_budget_pins($name) $pin]
    utl::info FLW 1132 "eco_budgets: $::env(ECO_MODE) $name from $pin"
    incr count
}
close $out
if {$count == 0} {
    utl::error FLW 1133 "eco_budgets: no port budget with a reference pin in $::env(ECO_MODE)"
}
