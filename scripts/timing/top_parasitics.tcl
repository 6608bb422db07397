# ============================================================================
# top_parasitics.tcl
# Top netlist and parasitics for the flat timing runs
# ============================================================================

# Run in openroad. TOP_PARASITICS chooses the source: "extract" for a routed
# database, with the platform's extraction rules as the flow's final report
# uses them, or "placement" for a placed one, estimated from the platform's
# wire RC.

read_db $::env(TOP_ODB)
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The SPEF reader takes an internal node NET:INDEX for a pin when an
# instance has the net's name, as the clock trunk buffers and their output
# nets do, and leaves such nets partly annotated. Those nets are renamed
# before the netlist and the SPEF are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# Taps, fillers and other cells without a timing view stay out of the
# netlist, as in the flow's own 6_final.v.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        if {[llength [get_lib_cells -quiet */[$master getName]]]} continue
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells $physical_only $::env(TOP_NETLIST_OUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Layer and via resistances as the flow's final report sets them
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(TOP_PARASITICS) {
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(TOP_SPEF_OUT)
    }
    placement {
        # Clock nets are estimated on M5, as the flow's tree is, and the SDC
        # tells them apart
        set_wire_rc -clock -layer M5
        read_sdc $::env(TOP_SDC)
        estimate_parasitics -placement -spef_file $::env(TOP_SPEF_OUT)
    }
    default {
        error "TOP_PARASITICS is $::env(TOP_PARASITICS), not extract or placement"
    }
}
