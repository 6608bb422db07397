# ============================================================================
# level_figures.tcl
# Cell areas, threshold flavours and core area of one level
# ============================================================================

# Run in openroad on a level's final database. The report is read by
# check_levels.py, and it ends with a line "end" only when the session has
# finished. Areas are in um2.

read_db $::env(LEVEL_ODB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set out [open $::env(REPORT) w]
puts $out "# Cells of [$block getName] in [file tail $::env(LEVEL_ODB)]."
puts $out "level [$block getName]"

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
puts $out [format "core %.3f %.3f area %.2f" \
               [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] $core_area]

# ----------------------------------------------------------------------------
# Cells by kind and threshold flavour
# ----------------------------------------------------------------------------

# Fillers, decaps and taps carry no logic and are counted apart. The
# flavour is the ASAP7 name suffix (_R, _L, _SL).
set counts {}
set areas  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set kind macro
        set flavour $name
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
        set flavour [regsub {.*_ASAP7_75t_} $name ""]
    } elseif {[regexp {^TAPCELL} $name]} {
        set kind tap
        set flavour [regsub {.*_ASAP7_75t_} $name ""]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        set kind logic
    } else {
        error "cell [$inst getName] of master $name has no known flavour"
    }
    dict incr counts [list $kind $flavour]
    dict set areas [list $kind $flavour] \
        [expr {([dict exists $areas [list $kind $flavour]] ? [dict get $areas [list $kind $flavour]] : 0.0) + $area}]
}

foreach key [lsort [dict keys $counts]] {
    lassign $key kind flavour
    puts $out [format "cells %s %s count %d area %.3f" $kind $flavour \
                   [dict get $counts $key] [dict get $areas $key]]
}

puts $out "end"
close $out
