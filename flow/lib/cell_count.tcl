# ============================================================================
# cell_count.tcl   Cell counts and area of a flow database
# ============================================================================

# Run in the block's work folder with BLOCK set, on the synthesized netlist
# unless CELL_DB names another database of the results folder. ABC's
# buffers are counted apart, since the size rules leave them out.

set block_name $::env(BLOCK)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results    results/ihp-sg13g2/$block_name/base

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set database 1_synth.odb
if {[info exists ::env(CELL_DB)]} {
    set database $::env(CELL_DB)
}
read_db $results/$database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups {buffer flop latch gate tie macro logic}
foreach group $groups {
    set count($group) 0
    set area($group)  0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[regexp {^sg13g2_buf_} $name]} {
        set group buffer
    } elseif {[regexp {^sg13g2_(s?dfrbp|sdfbbp)} $name]} {
        set group flop
    } elseif {[regexp {^sg13g2_dl} $name]} {
        set group latch
    } elseif {[regexp {lgcp} $name]} {
        set group gate
    } elseif {[regexp {^sg13g2_tie} $name]} {
        set group tie
    } else {
        set group logic
    }
    incr count($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells 0
set cell_area 0.0
foreach group $groups {
    if {$group eq "macro"} continue
    incr cells $count($group)
    set cell_area [expr {$cell_area + $area($group)}]
}

puts [format "%-28s %s" block: $block_name]
foreach group $groups {
    puts [format "%-28s %d" cells_$group: $count($group)]
}
puts [format "%-28s %d" cells: $cells]
puts [format "%-28s %d" cells_without_buffers: [expr {$cells - $count(buffer)}]]
puts [format "%-28s %.1f" area_um2: $cell_area]
puts [format "%-28s %.1f" area_without_buffers_um2: [expr {$cell_area - $area(buffer)}]]
puts [format "%-28s %.1f" area_flop_um2: $area(flop)]
