# ============================================================================
# spares.tcl   Spare cell clusters for metal-only changes
# ============================================================================

# Cells of one cluster and the tie of each input
set ::spare_cluster {
    sg13g2_nand2_1    2  {A high  B high}
    sg13g2_nor2_1     2  {A low   B low}
    sg13g2_inv_1      2  {A high}
    sg13g2_buf_1      1  {A low}
    sg13g2_mux2_1     1  {A0 low  A1 low  S low}
    sg13g2_a21oi_1    1  {A1 low  A2 low  B1 low}
    sg13g2_o21ai_1    1  {A1 high A2 high B1 high}
    sg13g2_xor2_1     1  {A low   B low}
    sg13g2_sdfrbpq_1  1  {D low   SCD low SCE low RESET_B high}
}
set ::spare_ties {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}}

proc spare_name {cluster kind} {
    return [format "spare_%02d_%s" $cluster $kind]
}

# Standard cells that the placer has put, as {x y name} in DBU, with the
# escapes of the database's names taken out
proc spare_anchors {} {
    set anchors {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        lappend anchors [list $x $y [string map {\\ {}} [$inst getName]]]
    }
    return $anchors
}

proc spare_nearest {anchors x y} {
    set best ""
    set best_distance 0
    foreach anchor $anchors {
        lassign $anchor ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Loads that one tie cell may drive: the kit's fanout limit
set ::spare_tie_fanout 8

# A cluster at one point. Every input is tied, the outputs stay open, and
# the flop is clocked from the named port's net with its reset released.
# Each polarity gets as many ties as its inputs need at the kit's fanout
# limit, with the inputs shared out evenly in the table's order: names
# spare_NN_tie_low_K for the cells and spare_NN_low_K for their nets.
proc spare_insert {cluster x y clock_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set loads {}
    foreach {master count inputs} $::spare_cluster {
        foreach {pin level} $inputs {
            dict incr loads $level $count
        }
    }

    set ties {}
    set held {}
    set flops {}
    foreach {level cell} $::spare_ties {
        lassign $cell master pin
        set load [dict get $loads $level]
        set count [expr {($load + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
        set share [expr {($load + $count - 1) / $count}]
        set nets {}
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $cluster tie_${level}_$k]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block [spare_name $cluster ${level}_$k]]
            [$inst findITerm $pin] connect $net
            lappend nets $net
            lappend held $inst
        }
        dict set ties $level [dict create nets $nets share $share used 0]
    }

    set clock [[$block findBTerm $clock_port] getNet]
    set index 0
    foreach {master count inputs} $::spare_cluster {
        set kind [regsub {^sg13g2_} $master ""]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] \
                [spare_name $cluster ${kind}_$copy]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach {pin level} $inputs {
                set used [dict get $ties $level used]
                set net [lindex [dict get $ties $level nets] [expr {$used / [dict get $ties $level share]}]]
                [$inst findITerm $pin] connect $net
                dict set ties $level used [expr {$used + 1}]
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                [$inst findITerm CLK] connect $clock
                dict set flops [$inst getName] $inst
            } else {
                lappend held $inst
            }
            incr index
        }
    }

    # Supplies and dont_touch last, since neither the database nor
    # global_connect adds a pin to a dont_touch cell
    foreach inst [concat $held [dict values $flops]] {
        foreach {pin supply} {VDD VDD VSS VSS} {
            [$inst findITerm $pin] connect [$block findNet $supply]
        }
    }
    set tie_nets {}
    dict for {level tie} $ties {
        lappend tie_nets {*}[dict get $tie nets]
    }
    foreach object [concat $held $tie_nets] {
        $object setDoNotTouch 1
    }
    return [expr {$index + [llength $tie_nets]}]
}

# Width of the gap between macros around a point, across and along the
# rows; a point with no macro on one side gets the core's edge
proc spare_gaps {x y macros core} {
    set west [$core xMin]
    set east [$core xMax]
    set south [$core yMin]
    set north [$core yMax]
    foreach box $macros {
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
            if {[$box xMax] <= $x} { set west [expr {max($west, [$box xMax])}] }
            if {[$box xMin] >= $x} { set east [expr {min($east, [$box xMin])}] }
        }
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            if {[$box yMax] <= $y} { set south [expr {max($south, [$box yMax])}] }
            if {[$box yMin] >= $y} { set north [expr {min($north, [$box yMin])}] }
        }
    }
    return [list [expr {$east - $west}] [expr {$north - $south}]]
}

# Clusters on a grid of the core, each moved to the nearest standard cell
# within half a pitch. Grid points inside a macro get none, and neither do
# cells in a channel between macros narrower than the given width, since
# the channels carry the feeds and the clock wires. Each focus is a group
# of cells found by name, which gets clusters of its own, spread along its
# longer extent.
proc insert_spares {columns rows channel clock_port focus} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set core    [$block getCoreArea]
    set anchors [spare_anchors]
    set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
    set reach   [expr {0.5 * max($pitch_x, $pitch_y)}]
    set narrow  [expr {round($channel * $dbu)}]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }

    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            set inside 0
            foreach box $macros {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            if {$inside} continue
            lassign [spare_nearest $anchors $x $y] anchor distance
            if {$anchor eq "" || $distance > $reach} continue
            lassign $anchor ax ay
            lassign [spare_gaps $ax $ay $macros $core] across along
            if {$across < $narrow || $along < $narrow} continue
            lappend points [list $ax $ay $clock_port grid]
        }
    }

    foreach {pattern count port} $focus {
        set members {}
        foreach anchor $anchors {
            if {[string match $pattern [lindex $anchor 2]]} {
                lappend members $anchor
            }
        }
        if {[llength $members] < $count} {
            error "spares: $pattern matches [llength $members] cells"
        }
        set xs [lmap member $members {lindex $member 0}]
        set ys [lmap member $members {lindex $member 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $members]
        for {set part 0} {$part < $count} {incr part} {
            set share [lrange $sorted [expr {$part * [llength $sorted] / $count}] \
                [expr {($part + 1) * [llength $sorted] / $count - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $share {
                incr sum_x [lindex $member 0]
                incr sum_y [lindex $member 1]
            }
            set x [expr {$sum_x / [llength $share]}]
            set y [expr {$sum_y / [llength $share]}]
            lassign [spare_nearest $share $x $y] anchor
            lappend points [list {*}[lrange $anchor 0 1] $port $pattern]
        }
    }

    set cells 0
    set cluster 0
    foreach point $points {
        lassign $point x y port origin
        incr cells [spare_insert $cluster $x $y $port]
        puts [format "spares: cluster %2d at (%.1f, %.1f) on %s, %s" $cluster \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port $origin]
        incr cluster
    }
    puts "spares: $cluster clusters, $cells cells"
}
