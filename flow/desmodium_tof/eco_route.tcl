# ============================================================================
# eco_route.tcl
# Incremental routing and fill of the top's ECO changes
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW)/eco.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
set changed [eco_read_names $::env(ECO_CHANGES_IN)]

# The incremental router follows the changes made while it listens, and
# those of the repair sessions came before it. Its guides would miss every
# net that they made (27 in the ECO of run 15, left unrouted), so the
# changed nets lose their wires and guides and are routed on their own, on
# top of the routing of all others.
global_route -start_incremental
set rerouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
    incr rerouted
}
global_route -end_incremental
global_route
utl::info FLW 1111 "eco_route: $rerouted of [llength $changed] changed nets routed again"

set unguided 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    utl::error FLW 1113 "eco_route: $unguided changed nets have no global route"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router can stop with DRT-1231 on a pin that a new cell crowds, with
# no access point left on the old wires around it (run 15's ECO stopped so
# at u_apb_regs/cfg_irq_enable[0]/D). The wires of every net on that cell
# and on the cells within 2 um are then taken off, and the route is run
# again, at most four times.
proc eco_clear_around {pin_name} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set inst   [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 1114 "eco_route: no instance for pin $pin_name"
    }
    set box    [$inst getBBox]
    set margin [expr {2 * $micron}]
    set cleared 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
            [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    return $cleared
}

# The router's error ends the command with its message code alone
# ("DRT-1231"), and names the pin in its log, so the log is kept while the
# command runs and the pin is read from it.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt {*}$route_args -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} "$message\n$route_log" -> pin_name]} {
        utl::error FLW 1115 "eco_route: detailed routing failed: $message"
    }
    utl::warn FLW 1116 "eco_route: no access at $pin_name, [eco_clear_around $pin_name] nets cleared, attempt [expr {$attempt + 1}]"
}

# Violations left fail the stage, so that no layout with them goes on to
# sign-off. On the trial of commit ccdb4bc (top run 24) the route after
# the second clearing ended with 49 violations (spacing of the taps' clock
# nets to the supply, and shorts at four new or changed cells), and a
# trial that took the wires off every signal net and routed them all again
# on the global routes ended with the same 49, so they do not come from
# the order of routing. Given the flow's own routed layout with no change,
# this stage also read violations (17) and stopped with DRT-1231 at the
# same pin, so their cause lies in routing a routed layout again here,
# which is not traced.
set stream [open $::env(ECO_REPORTS)/eco_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
utl::info FLW 1112 "eco_route: $violations violations after detailed routing"
if {$violations > 0} {
    utl::error FLW 1119 "eco_route: $violations violations left after detailed routing"
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_OUTPUT)
