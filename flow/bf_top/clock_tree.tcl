# ============================================================================
# clock_tree.tcl   Trunks, taps and balance of the top's clocks
# ============================================================================

# The stock tree spread the top's registers over 1.5 ns on this outline,
# where the registers lie in thin strips around the macros, and it would
# clock the tiles' registers a whole tile insertion late. Each clock gets a
# trunk from its pin to a hub under the centre of the tile row, and a
# buffered wire from the hub to a tap in every region of registers. The
# wires run in the free rows just under the tiles and up the channels
# beside them. A corridor under the delay tables made the wires to the
# channels cross the tables, and the strips above the tables are held to a
# low density that the legalizer treats as closed. The tree builder then
# makes only the local tree under each tap, and every tap is padded with
# buffers until the regions, the tiles' registers and the SRAMs meet their
# common arrival.

set ::tree_buffer   sg13g2_buf_8
set ::delay_buffer  sg13g2_buf_4
set ::repeater_step 250.0
set ::hub_fanout    6
set ::region_width  250.0

# SRAM clock pins are scheduled early, for their read paths and their input
# hold.
set ::sram_lead 0.20

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_xy {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y]]
}

proc tiles {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "bf_tile"} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    if {[llength $found] != 4} {
        error "clock_tree: found [llength $found] tiles, wanted 4"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# A buffer at a point, driven from a net; returns the net that it drives
proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Repeaters every step along a path of corner points
proc clock_path {prefix input points} {
    set net   $input
    set index 0
    set left  $::repeater_step
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set along  0.0
        while {$length - $along > $left} {
            set along [expr {$along + $left}]
            set share [expr {$along / $length}]
            set net [clock_buffer $::tree_buffer ${prefix}_$index \
                [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
            incr index
            set left $::repeater_step
        }
        set left [expr {$left - ($length - $along)}]
    }
    return $net
}

# Corners of a wire from the hub: along the corridor, up the nearest
# channel beside a tile, then across to the point
proc route_points {hub_x x y} {
    set best ""
    foreach channel $::channels {
        if {$best eq "" || abs($channel - $x) < abs($best - $x)} {
            set best $channel
        }
    }
    return [list [list $hub_x $::corridor_y] [list $best $::corridor_y] [list $best $y] [list $x $y]]
}

# Register and SRAM clock pins on a net, grouped by region
proc sink_groups {net clock} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        lassign [pin_xy $iterm] x y
        set band [expr {$y < $::tile_bottom ? "south" : ($y > $::tile_top ? "north" : "middle")}]
        set kind [expr {[$master isBlock] ? "sram" : "flops"}]
        dict lappend groups "${clock}_${kind}_${band}_[expr {int($x / $::region_width)}]" $iterm
    }
    return $groups
}

# The trunk, the hub fanout and a tap for each group; returns the tap nets
proc build_clock {clock} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $clock] getNet]
    set tile_ends {}
    if {$clock eq "clk"} {
        foreach inst [tiles] {
            set pin [$inst findITerm clk]
            $pin disconnect
            lappend tile_ends "clk_tile_[string range [$inst getName] end end]" [list $pin]
        }
    }
    set groups [sink_groups $net $clock]
    lassign [port_xy $clock] port_x port_y

    set trunk [clock_buffer $::tree_buffer ${clock}_root [expr {$port_x + 4}] [expr {$port_y + 6}] $net]
    set trunk [clock_path ${clock}_trunk $trunk [list [list $port_x $port_y] \
        [list $port_x $::corridor_y] [list $::hub_x $::corridor_y]]]

    # Tiles join the clk hub as groups of one pin
    set ends $tile_ends
    dict for {name sinks} $groups {
        lappend ends $name $sinks
    }

    set hubs {}
    set count [expr {([llength $ends] / 2 + $::hub_fanout - 1) / $::hub_fanout}]
    for {set hub 0} {$hub < $count} {incr hub} {
        lappend hubs [clock_buffer $::tree_buffer ${clock}_hub_$hub [expr {$::hub_x + 6 * $hub}] $::corridor_y $trunk]
    }

    set taps {}
    set index 0
    foreach {name sinks} $ends {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [pin_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $sinks]}]
        set y [expr {$sum_y / [llength $sinks]}]
        if {[string match *_tile_* $name]} {
            set y [expr {$y - 12}]
        }
        set hub  [lindex $hubs [expr {$index % [llength $hubs]}]]
        set wire [clock_path ${name}_wire $hub [route_points $::hub_x $x $y]]
        set tap  [clock_buffer $::tree_buffer ${name}_tap $x $y $wire]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $tap
        }
        dict set ::clock_groups $name [list $tap $sinks]
        if {![string match *_tile_* $name]} {
            lappend taps [$tap getName]
        }
        incr index
    }
    # Spare flops join the nearest tap of their clock, so that they add no
    # region of their own.
    set spares 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} continue
        lassign [pin_xy $iterm] x y
        set best ""
        foreach name $taps {
            set tap_net [$block findNet $name]
            lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
            set distance [expr {abs([um $tap_x] - $x) + abs([um $tap_y] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap_net
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $best
        incr spares
    }
    puts "clock_tree: $clock has [expr {[llength $ends] / 2}] taps and $spares spare flops"
    return $taps
}

# ============================================================================
# Before the tree
# ============================================================================

set tile_insts [tiles]
set first_box  [[lindex $tile_insts 0] getBBox]
set ::tile_top    [um [$first_box yMax]]
set ::tile_bottom [um [$first_box yMin]]

# The corridor runs in the free rows just under the tiles.
set ::corridor_y [expr {$::tile_bottom - 5.46}]
set ::channels {}
foreach west [lrange $tile_insts 0 end-1] east [lrange $tile_insts 1 end] {
    lappend ::channels [um [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
}
set die [[ord::get_db_block] getDieArea]
set ::hub_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
lappend ::channels [um [expr {([$die xMin] + [$first_box xMin]) / 2}]] \
    [um [expr {([[[lindex $tile_insts end] getBBox] xMax] + [$die xMax]) / 2}]]

set ::clock_groups {}
set tap_nets [concat [build_clock clk] [build_clock reg_clk]]

# Only the local trees under the taps are left to the tree builder. Without
# a buffer list it characterized with the kit's largest buffer and put
# sg13g2_buf_16 at every level of the local trees (576 cells and 16.0 mW
# at sign-off in release 1.3). The taps' trees take the tile's list, with
# sg13g2_buf_4 at the leaves. With that list alone the tree builder still
# put sg13g2_buf_8 on every inner level (535 cells, 8.96 mW of the local
# trees' 9.44 mW in the first layout of release 1.4), where each drives a
# few buffers over at most 100 um, so the inner levels take sg13g2_buf_4.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
    -tree_buf $::env(CTS_TREE_BUFFER) -apply_ndr none -clk_nets $tap_nets]
