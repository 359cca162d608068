# ============================================================================
# top_macro_spacing.tcl   Least distance between the macros of a level
# ============================================================================

# Distance in um between two boxes: the gap along x or y where their
# projections overlap, otherwise the distance between the nearest corners.
# Overlapping boxes give a negative value, the overlap's smaller side.
proc box_distance {a b dbu} {
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
        return [expr {double(max($gap_x, $gap_y)) / $dbu}]
    }
    return [expr {hypot(max($gap_x, 0), max($gap_y, 0)) / $dbu}]
}

# Every pair of placed macros (the SRAMs and the tiles) closer than least
# um, as {name name distance}, and the least distance of all pairs
proc macro_spacing {least} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set close {}
    set smallest ""
    set pair ""
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [lindex $macros $i]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [lindex $macros $j]
            set distance [box_distance [$a getBBox] [$b getBBox] $dbu]
            if {$smallest eq "" || $distance < $smallest} {
                set smallest $distance
                set pair [list [$a getName] [$b getName]]
            }
            if {$distance < $least - 1e-6} {
                lappend close [list [$a getName] [$b getName] [format %.3f $distance]]
            }
        }
    }
    return [list $close $smallest $pair [llength $macros]]
}
