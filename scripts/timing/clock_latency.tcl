# ============================================================================
# clock_latency.tcl
# Clock arrival at register, SRAM and cell pins
# ============================================================================

# Sourced after load_levels.tcl. Arrivals are the late ones, derates
# included, measured from the clock's edge at its source.

proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# {clock latency} of every clock that reaches the pin on the given edge,
# in ps. Path tags name the clock and the source edge that the path began on.
proc clock_latencies {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
            dict set found $clock $latency
        }
    }
    $paths finish
    return [dict map {clock latency} $found { sta::time_sta_ui $latency }]
}
