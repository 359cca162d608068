# ============================================================================
# ties.tcl   Shared tie cells after global placement
# ============================================================================

# The floorplan's tie repair gives every constant pin a tie cell of its own
# (1,856 in the tile, 3,069 in the top in release 1.3). After global
# placement the loads of each polarity are grouped by position, up to the
# kit's fanout limit of 8 within a radius of a seed load, and each group
# keeps one tie placed at its median. The spares keep their own ties.
set ::tie_fanout 8

proc tie_loads {} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            error "ties: [$inst getName] drives no net"
        }

        # A constant output port keeps its own tie.
        if {[llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set load_inst [$iterm getInst]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$load_inst getLocation] x y
            }
            # Macro pins group only with pins of the same macro.
            set kind [expr {[[$load_inst getMaster] isBlock] ? [$load_inst getName] : "cells"}]
            dict lappend loads "$master $kind" [list $x $y $iterm $inst $net]
        }
    }
    return $loads
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A macro's tie stands straight out from its pin edge, past its keep-out.
proc tie_point {loads offset} {
    set block [ord::get_db_block]
    set x [median [lmap load $loads {lindex $load 0}]]
    set y [median [lmap load $loads {lindex $load 1}]]
    set load_inst [[lindex $loads 0 2] getInst]
    if {[[$load_inst getMaster] isBlock]} {
        set box [$load_inst getBBox]
        set step [expr {round($offset * [$block getDbUnitsPerMicron])}]
        if {[$load_inst getOrient] eq "MX"} {
            set y [expr {[$box yMax] + $step}]
        } elseif {[$load_inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $step - round(3.78 * [$block getDbUnitsPerMicron])}]
        } else {
            error "ties: [$load_inst getName] is placed [$load_inst getOrient], not R0 or MX"
        }
    }
    return [list $x $y]
}

proc merge_ties {radius {macro_offset 12.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
    set before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![string match spare_* [$inst getName]]} {
            incr before
        }
    }
    set after 0
    set kept {}
    set loads_total 0
    dict for {key loads} [tie_loads] {
        lassign $key master kind
        set left [lsort -integer -index 0 $loads]
        incr loads_total [llength $left]
        while {[llength $left]} {
            lassign [lindex $left 0] seed_x seed_y
            set near {}
            set index 0
            foreach load $left {
                lassign $load x y
                if {$x - $seed_x > $reach} break
                set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                if {$distance <= $reach} {
                    lappend near [list $distance $index]
                }
                incr index
            }
            set chosen [lrange [lsort -integer -index 0 $near] 0 [expr {$::tie_fanout - 1}]]
            set indices [lsort -integer -decreasing [lmap entry $chosen {lindex $entry 1}]]
            set group {}
            foreach index $indices {
                lappend group [lindex $left $index]
                set left [lreplace $left $index $index]
            }

            # One load's tie and net stay, and the others are removed.
            set keep ""
            foreach load $group {
                lassign $load x y iterm tie tie_net
                if {![dict exists $kept [$tie getName]]} {
                    set keep $tie
                    set net $tie_net
                    break
                }
            }
            if {$keep eq ""} {
                error "ties: every tie of the group at [lindex $group 0 0] [lindex $group 0 1] already serves another group"
            }
            dict set kept [$keep getName] 1
            foreach load $group {
                lassign $load x y load_iterm tie tie_net
                if {$tie eq $keep} continue
                $load_iterm disconnect
                $load_iterm connect $net
                if {[llength [$tie_net getITerms]] <= 1} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $tie_net
                }
            }
            lassign [tie_point $group $macro_offset] x y
            $keep setLocation $x $y
            $keep setPlacementStatus PLACED
            incr after
        }
    }

    # A tie that lost its loads to other groups
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
    set kept 0
    set ports 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![string match spare_* [$inst getName]]} {
            set port 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getBTerms]]} {
                    set port 1
                }
            }
            if {$port} {
                incr ports
            } else {
                incr kept
            }
        }
    }
    puts [format "ties: %d constant pins on %d tie cells (%d before), %d ties of ports, radius %.0f um" \
        $loads_total $kept $before $ports $radius]
    if {$kept != $after} {
        error "ties: $kept tie cells left, $after groups made"
    }

    # The floorplan check counts the core's start with the shared ties.
    set master [[ord::get_db] findMaster sg13g2_tiehi]
    set tie_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set channel [open $::env(RESULTS_DIR)/ties.txt w]
    puts $channel "tie_pins: $loads_total"
    puts $channel "ties_before: $before"
    puts $channel "ties_after: $kept"
    puts $channel [format "tie_area_removed_um2: %.4f" [expr {($before - $kept - $ports) * $tie_area}]]
    close $channel
}

# Legalization after the tree pushed shared ties up to 42 um from where the
# placement step put them. Each tie goes back to its loads, and the ties
# are then FIRM, so that later legalization moves other cells instead.
proc settle_ties {{macro_offset 12.0}} {
    set block [ord::get_db_block]
    set settled 0
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} break
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                lassign [$load getAvgXY] found x y
                lappend loads [list $x $y $load]
            }
        }
        if {![llength $loads]} continue
        lassign [tie_point $loads $macro_offset] x y
        $inst setLocation $x $y
        lappend moved $inst
        incr settled
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus FIRM
    }
    puts "ties: $settled shared ties put back beside their loads and made FIRM"
}
