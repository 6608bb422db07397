# ============================================================================
# port_buffers.tcl
# Port buffers that buffer_ports leaves out
# ============================================================================

# buffer_ports skips inputs that have no loads when it runs (scan inputs
# before stitching) and inputs held by case analysis. Every other input gets
# one buffer here, placed at its pin; detailed placement legalizes it.
# insert_buffer is not used because it crashes on this hierarchical netlist.
proc buffer_unbuffered_inputs {master_name skip} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core   [$block getCoreArea]
    set added  0

    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] in $skip} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        if {[llength $loads] == 1 && [string match BUFx* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }

        set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [odb::dbInst_create $block $master input_buffer_$stem]
        set output [odb::dbNet_create $block input_buffer_${stem}_y]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output

        # At the pin, pulled inside the core
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 971 "port_buffers: $added input buffers added"
}

# Outputs whose net a cell drives directly (scan_out after stitching) get a
# buffer at the pin, so that no port meets logic. A pattern limits the ports.
proc buffer_unbuffered_outputs {master_name {pattern *}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core   [$block getCoreArea]
    set added  0

    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}
            || ![string match $pattern [$bterm getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match BUFx* [[$driver getMaster] getName]]} {
            continue
        }

        # The port moves to a net of its own behind the buffer
        set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [odb::dbInst_create $block $master output_buffer_$stem]
        set output [odb::dbNet_create $block output_buffer_${stem}_y]
        $bterm disconnect
        $bterm connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output

        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 972 "port_buffers: $added output buffers added"
}
