# ============================================================================
# post_resize.tcl
# Test mode net repaired after the placement repair
# ============================================================================

# Repair leaves nets under case analysis alone, and scan_mode crosses the
# strip from the west edge to both clock muxes and every partition, with
# 1.5 ns of slew at SS unbuffered. Its case analysis is lifted for one more
# repair. The same lines after global placement were undone by the stage's
# own buffer removal.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
