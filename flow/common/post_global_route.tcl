# ============================================================================
# post_global_route.tcl
# Antenna repair and stage reports after global routing
# ============================================================================

source $::env(COMMON_FLOW)/report_stage.tcl

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The margin leaves room for the detailed router's longer wires, so that no
# second repair and route are needed after it. The kit's technology LEF
# states no antenna rules and its library no diode, so on ASAP7 both
# commands find nothing; they stay so that a LEF with rules is repaired
# without a change to the flow.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_grt
