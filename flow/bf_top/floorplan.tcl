# ============================================================================
# floorplan.tcl   Scan flops, macros, pins and keep-outs of bf_top
# ============================================================================

# Scan flops
# On this kit scan_replace fails once the grid exists, so it runs here.
insert_scan scan_en

# ============================================================================
# Outline and strips
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Least sizes of the floorplan section of the specification
set pin_strip   60.0
set south_strip 20.0
set margin      20.0
set channel     40.0


proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "floorplan: no instance of $master_name"
    }
    return $found
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] \
                 [expr {double([$master getHeight]) / $dbu}]]
}

# Index of a generate copy in an instance's name, such as g_lane[3]
proc copy_index {inst scope} {
    if {![regexp "${scope}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
        error "floorplan: no $scope index in [$inst getName]"
    }
    return $index
}

# Positions on the site grid in x and the track grid in y
proc on_grid {value pitch {direction nearest}} {
    set steps [expr {$value / $pitch}]
    switch -- $direction {
        up      { set steps [expr {ceil($steps - 1e-6)}] }
        down    { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $pitch}]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# The two sample buffers of a pair stand apart by the kit's least PWell
# width between NWells of different nets (NW.b1, 1.80 um), since some of
# their NWells reach the shared edge, rounded up to the 0.42 um track pitch,
# so that the lower buffers and the tiles move by whole tracks: 2.10 um. The
# same rule is the least distance between any two macros of the level.
set nwell_space 1.80
set buffer_gap  [on_grid $nwell_space 0.42 up]

set tiles {}
for {set tile 0} {$tile < 4} {incr tile} {
    set inst [$block findInst u_tile$tile]
    if {$inst eq "NULL"} {
        error "floorplan: no instance u_tile$tile"
    }
    lappend tiles $inst
}
lassign [size_of [lindex $tiles 0]] tile_width tile_height

set buffers [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set tables  [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
lassign [size_of [lindex $tables 0]] table_width table_height

# Width: the tile pitch keeps every channel at most 40 um on the site grid,
# and the row is centred.
set tile_pitch [on_grid [expr {$tile_width + $channel}] 0.48 down]
set row_width  [expr {3 * $tile_pitch + $tile_width}]
set row_x      [on_grid [expr {($width - $row_width) / 2}] 0.48]
if {$row_x < $margin || $width - $row_x - $row_width < $margin} {
    error "floorplan: tile row of $row_width um leaves less than $margin um at an edge"
}

# Height: the spare height over the least stack goes to the strip between
# tiles and tables, which carries the feeds, the sums, the table bus and
# the clock trunk's branches.
set stack [expr {3 * $pin_strip + 2 * $buffer_height + $buffer_gap + $tile_height \
                 + $table_height + $south_strip}]
set spare [expr {$height - $stack}]
if {$spare < 0} {
    error "floorplan: stack of $stack um exceeds the die height of $height um"
}
set table_strip [expr {$pin_strip + $spare}]

# ============================================================================
# Macros
# ============================================================================

# Delay tables MX, pins north toward their tiles, centred under tiles 0 and
# 1 and under tiles 2 and 3
set table_y [on_grid $south_strip 0.42 up]
foreach inst $tables {
    set pair_x  [expr {$row_x + 2 * [copy_index $inst g_table] * $tile_pitch}]
    set pair_w  [expr {$tile_pitch + $tile_width}]
    set table_x [on_grid [expr {$pair_x + ($pair_w - $table_width) / 2}] 0.48]
    place_at $inst $table_x $table_y MX
}

# Tiles R0, west to east
set tile_y [on_grid [expr {$table_y + $table_height + $table_strip}] 0.42 down]
for {set tile 0} {$tile < 4} {incr tile} {
    place_at [lindex $tiles $tile] [expr {$row_x + $tile * $tile_pitch}] $tile_y R0
}

# Sample buffers over the west end of their tile, back to back with the
# gap between them: lane 2t+1 R0 with its pins south toward the tile, lane
# 2t MX with its pins north toward the feeder strip
set lower_y [on_grid [expr {$tile_y + $tile_height + $pin_strip}] 0.42 up]
set upper_y [expr {$lower_y + $buffer_height + $buffer_gap}]
foreach inst $buffers {
    set lane [copy_index $inst g_lane]
    set x [expr {$row_x + ($lane / 2) * $tile_pitch}]
    if {$lane % 2} {
        place_at $inst $x $lower_y R0
    } else {
        place_at $inst $x $upper_y MX
    }
}
set feeder_strip [expr {$height - $upper_y - $buffer_height}]
if {$feeder_strip < $pin_strip} {
    error "floorplan: feeder strip of $feeder_strip um is below $pin_strip um"
}

# No two macros closer than the NWell rule
lassign [macro_spacing $nwell_space] close least least_pair count
foreach pair $close {
    puts "floorplan: [lindex $pair 0] and [lindex $pair 1] are [lindex $pair 2] um apart"
}
if {[llength $close]} {
    error "floorplan: [llength $close] macro pairs closer than $nwell_space um"
}
puts [format "floorplan: %d macros, least distance %.3f um (%s), at least %.2f um" \
    $count $least [join $least_pair " to "] $nwell_space]

# ============================================================================
# Pins
# ============================================================================

# The pins are those of release 1.2, placed and made FIRM from its final
# DEF by flow/lib/top_frozen_pins.tcl (FOOTPRINT_TCL, ahead of this script).

# ============================================================================
# Keep-outs
# ============================================================================

# In front of every SRAM's pin edge the first 10 um stay free. A deeper
# band held to a low density is treated as closed by the legalizer, which
# pushed the table ports', feeds' and feeders' logic and the tie cells away
# from the pins they serve.
proc pin_keep_out {inst depth} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {[$inst getOrient] eq "MX"} {
        set edge [expr {double([$box yMax]) / $dbu}]
        set near [expr {$edge + $depth}]
    } else {
        set edge [expr {double([$box yMin]) / $dbu}]
        set near [expr {$edge - $depth}]
    }
    create_blockage -region [list $x0 [expr {min($edge, $near)}] $x1 [expr {max($edge, $near)}]]
}

foreach inst [concat $buffers $tables] {
    pin_keep_out $inst 10
}

# The rows under the delay tables are left to the clock trunks' buffers.
# Logic placed there reached the tables' pins only across the tables, which
# took most of the global-route overflow.
foreach inst $tables {
    set box [$inst getBBox]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] 0 \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] -soft
}

# The channels between tiles are left to buffers.
for {set tile 0} {$tile < 3} {incr tile} {
    set x0 [expr {$row_x + $tile * $tile_pitch + $tile_width}]
    create_blockage -region [list $x0 $tile_y [expr {$row_x + ($tile + 1) * $tile_pitch}] \
        [expr {$tile_y + $tile_height}]] -soft
}

# The margins beside the tile row are left to buffers as well.
create_blockage -region [list 0 $tile_y $row_x [expr {$tile_y + $tile_height}]] -soft
create_blockage -region [list [expr {$row_x + $row_width}] $tile_y $width \
    [expr {$tile_y + $tile_height}]] -soft

puts [format "floorplan: tiles at x %.2f + %.2f t, y %.2f; table strip %.2f um; buffer gap %.2f um; feeder strip %.2f um" \
    $row_x $tile_pitch $tile_y $table_strip $buffer_gap $feeder_strip]
