# ============================================================================
# route.tcl   Tile edges and Metal5 over the tiles in global routing
# ============================================================================

# The global router closes every layer over a block, whatever its abstract
# leaves open: with the tile's abstract open on Metal5 it counted 328,348
# Metal5 resources with the tiles as blocks and 758,588 with the same
# abstract typed as a cover. The tile uses Metal5 only for its straps, so
# it is typed as a cover for each call of the global router and a block
# again after it, and the top's long buses can run on Metal5 over the
# tiles. Placement and repair between the calls see a block. The SRAMs stay
# blocks: typed as covers they opened the gaps between their Metal4 supply
# bars to the global router, and the detailed router left 672 Metal4
# shorts there.
proc as_cover {command args} {
    set tile [[ord::get_db] findMaster bf_tile]
    $tile setType COVER
    set failed [catch {$command {*}$args} message options]
    $tile setType BLOCK
    return -options $options $message
}

if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    interp alias {} ::global_route {} ::as_cover ::global_route_stock
}

# ============================================================================
# Antenna diodes
# ============================================================================

# The tile's abstract carries no antenna values, so the flow's antenna
# check sees neither the gates behind a tile input nor the driver behind a
# tile output, while the merged GDS can break the rule on those nets. A
# diode goes beside every tile input on the top's side, and beside every
# gate at this level that a tile output drives. Clock nets are left out,
# since their taps stand next to the tile pins.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block diode net iterm index} {
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block $diode tile_antenna_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "bf_tile"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            add_diode $block $diode $net $iterm $count
            incr count
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getName] ne "bf_tile"} {
                    add_diode $block $diode $net $sink $count
                    incr count
                }
            }
        }
    }
}
puts "route: $count antenna diodes at the tile edges"

# Diodes on long nets
# The flow's antenna repair after global routing places diodes and routes
# their nets again incrementally, and that route ran for over five minutes
# at full load without an end in every attempt on this top. Diodes are
# therefore placed ahead of the first route: beside every gate on a net
# whose bounding box is longer than 200 um (the rule's ratio of 200 is
# reached with about 180 um of wire on a typical gate), and beside
# every gate on an input port's net, which has no driver in the block.
set long_net [expr {200.0 * [$block getDbUnitsPerMicron]}]
set before $count
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set port 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        if {[$bterm getIoType] eq "INPUT"} {
            set port 1
        }
    }
    if {[llength $xs] < 2} continue
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length <= $long_net && !$port} continue
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[$master getName] in {bf_tile sg13g2_antennanp}} continue
        add_diode $block $diode $net $sink $count
        incr count
    }
}
puts "route: [expr {$count - $before}] antenna diodes on long and input nets"

global_connect
detailed_placement
check_placement
