# ============================================================================
# check_floorplan.tcl   Placed level against its floorplan and scan targets
# ============================================================================

# Run by openroad with CHECK_ROOT, CHECK_BLOCK (bf_tile or bf_top), CHECK_DB
# (a placed or later database) and, for the tile, CHECK_CELLS (the cell
# counts of its synthesis). CHECK_FAULT=pin_side adds a pin of the wrong edge
# in memory, to show that a violation is reported, CHECK_FAULT=tile_east
# moves u_tile1 of the top 5 um east, CHECK_FAULT=abutted_pair moves the
# upper sample buffer of the west pair down onto the lower one,
# CHECK_FAULT=pin_moved moves adc_valid one track east, and
# CHECK_FAULT=spare_clock moves the clock pin of a spare flop to its
# cluster's first low tie. Every rule prints PASS or FAIL, and any
# FAIL exits non-zero.

set root       $::env(CHECK_ROOT)
set level      $::env(CHECK_BLOCK)
set fault      [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set failures   0

proc result {rule ok text} {
    global failures
    if {$ok} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr failures
    }
}

# ============================================================================
# Targets
# ============================================================================

# Edges of the ports, macros and their orientations, layers and scan chains
# of each level, as the specification states them. Clock and reset pins of
# the top sit within a tenth of the edge from the southwest corner.
set targets {
    bf_tile {
        utilization_pct 58.0
        pins {
            top    {smp_* rd_addr_* rd_en_*}
            bottom {feed_* sum_* clk rst_n}
            left   {scan_* test_mode}
        }
        corner_pins {clk rst_n}
        corner_span 0.10
        macros {}
        top_layer Metal4
        supply_layer Metal5
        chains 4
        spare_clusters 20
    }
    bf_top {
        utilization_pct {}
        pins {
            top    {adc_*}
            bottom {tx_line_start out_*}
            right  {s_axi_*}
            left   {scan_* test_mode}
        }
        corner_pins {clk reg_clk rst_n reg_rst_n}
        corner_span 0.10
        macros {
            bf_tile                          {count 4 orient {R0}}
            RM_IHPSG13_2P_256x16_c2_bm_bist  {count 8 orient {MX R0}}
            RM_IHPSG13_1P_256x64_c2_bm_bist  {count 2 orient {MX}}
        }
        top_layer Metal5
        supply_layer TopMetal1
        chains 6
        spare_clusters 20
        aspect 2.0
        aspect_tolerance_pct 0.5
        channel_um 40.0
        macro_space_um 1.80
        start_def start/bf_top.def.gz
    }
}
set target [dict get $targets $level]
set max_chain_flops 600

# ============================================================================
# Database and settings
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um2 {area} {
    global dbu
    return [expr {double($area) / $dbu / $dbu}]
}

# Plain "export NAME = value" lines of the level's config.mk
proc setting {name} {
    global root level
    set channel [open $root/flow/$level/config.mk r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
        return ""
    }
    return $value
}

if {$fault eq "pin_side"} {
    set bterm [$block findBTerm {smp_a[0]}]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set pin [odb::dbBPin_create $bterm]
    set x [expr {[$die xMin] + [$die dx] / 2}]
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + 240}] [expr {[$die yMin] + 960}]
    $pin setPlacementStatus FIRM
    puts "Fault: a second pin of smp_a\[0\] on the south edge"
}

if {$fault eq "tile_east"} {
    set moved [$block findInst u_tile1]
    if {$moved eq "NULL"} {
        error "check_floorplan: no instance u_tile1 to move"
    }
    set location [$moved getLocation]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[lindex $location 0] + 5 * $dbu}] [lindex $location 1]
    puts "Fault: u_tile1 moved 5 um east"
}

if {$fault eq "pin_moved"} {
    set bterm [$block findBTerm adc_valid]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    lassign $shape x1 y1 x2 y2
    odb::dbBox_create $pin $layer [expr {$x1 + 480}] $y1 [expr {$x2 + 480}] $y2
    $pin setPlacementStatus FIRM
    puts "Fault: adc_valid moved 0.48 um east"
}

if {$fault eq "abutted_pair"} {
    # The upper sample buffer of the pair at the west end is moved down onto
    # the lower one, as releases 1.0 to 1.2 placed them.
    set pair {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
        lappend pair [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
    set pair [lrange [lsort -integer -index 0 [lsort -integer -index 1 $pair]] 0 1]
    lassign $pair lower upper
    if {[llength $pair] != 2 || [lindex $lower 0] != [lindex $upper 0]} {
        error "check_floorplan: no pair of sample buffers at the west end"
    }
    set moved [lindex $upper 2]
    $moved setPlacementStatus PLACED
    $moved setLocation [lindex [$moved getLocation] 0] [[[lindex $lower 2] getBBox] yMax]
    puts "Fault: [$moved getName] moved down onto [[lindex $lower 2] getName]"
}

# ============================================================================
# Utilization
# ============================================================================

set macro_insts {}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_insts $inst
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [um2 [$master getArea]]}]
    }
}
set core_area [um2 [$core area]]
set placed_pct [expr {100.0 * $cell_area / $core_area}]

set wanted [dict get $target utilization_pct]
if {$wanted ne ""} {
    set counts [open $::env(CHECK_CELLS) r]
    if {![regexp -line {^area_um2:\s+(\S+)} [read $counts] -> start_area]} {
        error "check_floorplan: no area_um2 line in $::env(CHECK_CELLS)"
    }
    close $counts

    # The floorplan's ties, one for each constant pin, are shared after
    # global placement.
    set shared ""
    if {[info exists ::env(CHECK_TIES)]} {
        set channel [open $::env(CHECK_TIES) r]
        set ties [read $channel]
        close $channel
        if {![regexp -line {^tie_area_removed_um2:\s+(\S+)} $ties -> removed] ||
            ![regexp -line {^ties_after:\s+(\S+)} $ties -> after] ||
            ![regexp -line {^ties_before:\s+(\S+)} $ties -> before]} {
            error "check_floorplan: no tie figures in $::env(CHECK_TIES)"
        }
        set start_area [expr {$start_area - $removed}]
        set shared ", $before ties shared as $after"
    }
    set start_pct [expr {100.0 * $start_area / $core_area}]
    result utilization [expr {abs($start_pct - $wanted) <= 0.5}] \
        [format "cells at the floorplan (scan flops and tie cells in%s) %.0f um2 over core %.0f um2 is %.2f%%, target %.1f%% +/- 0.5%%" \
            $shared $start_area $core_area $start_pct $wanted]
}
result utilization [expr {$placed_pct <= 80.0}] \
    [format "placed cells %.0f um2 are %.1f%% of the core, at most 80%%" $cell_area $placed_pct]

# ============================================================================
# Keep-outs
# ============================================================================

proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
                  [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Each macro's keep-out is its halo, or its outline where it has none.
set keepouts {}
foreach inst $macro_insts {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set keepout [odb::Rect]
        $keepout init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        set keepout [odb::Rect]
        $keepout init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    lappend keepouts [list [$inst getName] $keepout]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set keepout [odb::Rect]
        $keepout init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend keepouts [list "blockage" $keepout]
    }
}

set outside 0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    if {![inside $box $core]} {
        incr outside
    }
    foreach keepout $keepouts {
        if {[overlaps $box [lindex $keepout 1]]} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies in the keep-out of [lindex $keepout 0]"
            }
        }
    }
}
result keepouts [expr {$outside == 0}] "$outside cells outside the core"
result keepouts [expr {$intruders == 0}] \
    "$intruders cells in the keep-outs of [llength $macro_insts] macros and hard blockages"

# ============================================================================
# Pins
# ============================================================================

proc pin_edge {box} {
    global die
    set edges {}
    if {[$box yMax] >= [$die yMax]} { lappend edges top }
    if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
    if {[$box xMin] <= [$die xMin]} { lappend edges left }
    if {[$box xMax] >= [$die xMax]} { lappend edges right }
    return $edges
}

proc wanted_edges {name} {
    global target
    set edges {}
    dict for {edge patterns} [dict get $target pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend edges $edge
            }
        }
    }
    if {$name in [dict get $target corner_pins]} {
        lappend edges bottom left
    }
    return [lsort -unique $edges]
}

set pins_checked 0
set pins_wrong {}
set corner_span [dict get $target corner_span]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted [wanted_edges $name]
    if {![llength $wanted]} {
        lappend pins_wrong "$name has no target edge"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend pins_wrong "$name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            incr pins_checked
            set edges [pin_edge $box]
            if {![llength $edges]} {
                lappend pins_wrong "$name is not on the die edge"
            }
            foreach edge $edges {
                if {$edge ni $wanted} {
                    lappend pins_wrong "$name is on the $edge edge, wanted [join $wanted { or }]"
                }
            }
            if {$name in [dict get $target corner_pins]} {
                set reach [expr {$corner_span * max([$die dx], [$die dy])}]
                if {[$box xMin] - [$die xMin] > $reach && [$box yMin] - [$die yMin] > $reach} {
                    lappend pins_wrong "$name is not at the southwest corner"
                }
            }
        }
    }
}
foreach line [lrange $pins_wrong 0 9] {
    puts "  $line"
}
result pins [expr {![llength $pins_wrong]}] \
    "$pins_checked pin shapes, [llength $pins_wrong] off their edges"

# ============================================================================
# Macros
# ============================================================================

set macro_targets [dict get $target macros]
set found {}
foreach inst $macro_insts {
    dict lappend found [[$inst getMaster] getName] $inst
}
dict for {master insts} $found {
    if {![dict exists $macro_targets $master]} {
        result macros 0 "[llength $insts] instances of $master, which the floorplan has not"
    }
}
dict for {master wanted} $macro_targets {
    set insts [expr {[dict exists $found $master] ? [dict get $found $master] : {}}]
    result macros [expr {[llength $insts] == [dict get $wanted count]}] \
        "[llength $insts] of $master, wanted [dict get $wanted count]"
    set orients {}
    foreach inst $insts {
        dict incr orients [$inst getOrient]
    }
    set allowed [dict get $wanted orient]
    set wrong [dict filter $orients script {orient count} { expr {$orient ni $allowed} }]
    result macros [expr {![dict size $wrong]}] "$master orientations $orients, allowed $allowed"
}

# The two-port buffers come in pairs, one flipped and one upright.
if {[dict exists $found RM_IHPSG13_2P_256x16_c2_bm_bist]} {
    set flipped 0
    foreach inst [dict get $found RM_IHPSG13_2P_256x16_c2_bm_bist] {
        if {[$inst getOrient] eq "MX"} {
            incr flipped
        }
    }
    set total [llength [dict get $found RM_IHPSG13_2P_256x16_c2_bm_bist]]
    result macros [expr {2 * $flipped == $total}] "$flipped of $total sample buffers flipped, wanted half"
}

# Tiles run west to east in the order of their names.
if {[dict exists $found bf_tile]} {
    set order {}
    foreach inst [dict get $found bf_tile] {
        lappend order [list [[$inst getBBox] xMin] [$inst getName]]
    }
    set names {}
    foreach entry [lsort -integer -index 0 $order] {
        lappend names [lindex $entry 1]
    }
    result macros [expr {$names eq [lsort $names]}] "tiles from west to east: $names"
}

# ============================================================================
# Scan
# ============================================================================

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} continue
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[string match *lgcp* [$master getName]] || [string match *sg13g2_dl* [$master getName]]} continue
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    } else {
        lappend plain $inst
    }
}
foreach inst [lrange $plain 0 4] {
    puts "  [$inst getName] ([[$inst getMaster] getName]) has no scan input"
}
result scan [expr {![llength $plain] && [llength $flops]}] \
    "[llength $flops] scan flops, [llength $plain] flops without scan"

# ============================================================================
# Spare cells
# ============================================================================

# The cells of each cluster, as the specification gives them
set spare_mix {
    sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_inv_1 2  sg13g2_buf_1 1
    sg13g2_mux2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_xor2_1 1
    sg13g2_sdfrbpq_1 1  sg13g2_tielo 2  sg13g2_tiehi 2
}

# Clock port behind a clock pin, through buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|clkbuf)_} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

if {$fault eq "spare_clock"} {
    set victim [[$block findInst spare_00_sdfrbpq_1_0] findITerm CLK]
    set low [$block findNet spare_00_low_0]
    $low setDoNotTouch 0
    $victim disconnect
    $victim connect $low
    puts "Fault: spare_00_sdfrbpq_1_0/CLK moved to spare_00_low_0"
}

# Each cluster holds the mix with two ties of each polarity, each tie drives
# at most the kit's fanout limit of 8, every input of
# a spare is on its own cluster's ties, the combinational spares and ties
# are dont_touch, and each flop is free of it and clocked from a clock pin.
# A spare that a metal change has wired into the logic (CHECK_USED, the
# patch's list of spares and the nets they drive) keeps its place and
# dont_touch, and drives its net instead of sitting on its ties.
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    set handle [open $::env(CHECK_USED) r]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set used {*}$line
        }
    }
    close $handle
}

set clusters {}
set spare_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} continue
    if {[dict exists $used $name]} {
        set driven ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set driven [[$iterm getNet] getName]
            }
        }
        if {$driven ne [dict get $used $name]} {
            lappend spare_faults "$name drives '$driven', the patch gives [dict get $used $name]"
        }
    }
    set master [[$inst getMaster] getName]
    dict set clusters $cluster $master [expr {[dict exists $clusters $cluster $master] ? [dict get $clusters $cluster $master] + 1 : 1}]
    if {[string match sg13g2_tie* $master]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        if {$loads > 8} {
            lappend spare_faults "$name drives $loads inputs, more than the fanout limit of 8"
        }
    }
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$flop == [$inst isDoNotTouch]} {
        lappend spare_faults "$name has the wrong dont_touch"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
            set port [clock_port $iterm]
            if {$port ni {clk reg_clk}} {
                lappend spare_faults "$name/CLK is not on a clock (reaches '$port')"
            }
            continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {[dict exists $used $name] && $driver ne "NULL"} continue
        if {$driver eq "NULL" || ![regexp "^spare_${cluster}_tie_(low|high)_\\d+\$" [[$driver getInst] getName]]} {
            lappend spare_faults "$name/$pin is not on a tie of its cluster"
        }
    }
}
set spares 0
dict for {cluster cells} $clusters {
    set mix [dict create {*}$spare_mix]
    foreach master [lsort -unique [concat [dict keys $cells] [dict keys $mix]]] {
        set have [expr {[dict exists $cells $master] ? [dict get $cells $master] : 0}]
        set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
        incr spares $have
        if {$have != $want} {
            lappend spare_faults "cluster $cluster has $have $master, wanted $want"
        }
    }
}
foreach line [lrange $spare_faults 0 9] {
    puts "  $line"
}
set wanted_clusters [dict get $target spare_clusters]
result spares [expr {[dict size $clusters] == $wanted_clusters && ![llength $spare_faults]}] \
    "[dict size $clusters] clusters of spare cells, $spares cells, wanted $wanted_clusters; [llength $spare_faults] faults"

# A chain is traced from its scan output back through the scan inputs.
set chains 0
set chained 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break

        # Buffers and delay cells of the repair steps pass the chain on.
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[[$driver getMaster] findMTerm SCD] eq "NULL"} {
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
            continue
        }
        if {[dict exists $seen [$driver getName]]} {
            lappend broken "[$bterm getName] loops at [$driver getName]"
            break
        }
        dict set seen [$driver getName] 1
        incr length
        set net [[$driver findITerm SCD] getNet]
    }
    if {$length} {
        incr chains
        incr chained $length
        set longest [expr {max($longest, $length)}]
    }
}
foreach line $broken {
    puts "  $line"
}
set wanted_chains [dict get $target chains]
if {$chains} {
    result scan [expr {$chains == $wanted_chains && $chained == [llength $flops] && ![llength $broken]}] \
        "$chains chains hold $chained of [llength $flops] scan flops, wanted $wanted_chains chains"
    result scan [expr {$longest <= $max_chain_flops}] \
        "longest chain $longest flops, at most $max_chain_flops"
} else {
    set share [expr {([llength $flops] + $wanted_chains - 1) / $wanted_chains}]
    result scan [expr {$share <= $max_chain_flops}] \
        "chains not stitched yet, $wanted_chains chains would hold $share flops each"
}

# ============================================================================
# Routing layers
# ============================================================================

set top_layer    [dict get $target top_layer]
set supply_layer [dict get $target supply_layer]
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

set configured [setting MAX_ROUTING_LAYER]
result layers [expr {$configured eq $top_layer}] \
    "MAX_ROUTING_LAYER is [expr {$configured eq "" ? "unset" : $configured}], wanted $top_layer"

set high_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict incr supply_pins [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
result layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
result layers [expr {$high_wires == 0}] "$high_wires signal nets routed above $top_layer"

result layers [expr {[dict keys $supply_pins] eq [list $supply_layer]}] \
    "supply pin shapes by layer: [expr {[dict size $supply_pins] ? $supply_pins : "none"}], wanted $supply_layer"

set high_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                incr high_supply
            }
        }
    }
}
result layers [expr {$high_supply == 0}] "$high_supply supply shapes above $supply_layer"

# ============================================================================
# Outline and channels
# ============================================================================

if {[dict exists $target aspect]} {
    set width     [expr {double([$die dx]) / $dbu}]
    set height    [expr {double([$die dy]) / $dbu}]
    set ratio     [expr {$width / $height}]
    set aspect    [dict get $target aspect]
    set tolerance [dict get $target aspect_tolerance_pct]
    result outline [expr {100.0 * abs($ratio - $aspect) / $aspect <= $tolerance}] \
        [format "die %.2f um west to east by %.2f um south to north, %.0f um2, width over height %.4f, wanted %.1f within %.1f%%" \
            $width $height [expr {$width * $height}] $ratio $aspect $tolerance]

    # Tiles by their placed boxes, west to east
    set row {}
    if {[dict exists $found bf_tile]} {
        foreach inst [dict get $found bf_tile] {
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
    }
    set row [lsort -integer -index 0 $row]
    set sizes {}
    set bottoms {}
    foreach entry $row {
        set box [[lindex $entry 1] getBBox]
        dict incr sizes [format "%.2f x %.2f um" [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
        dict incr bottoms [format "%.2f" [expr {double([$box yMin]) / $dbu}]]
    }
    if {[llength $row] >= 2 && [dict size $sizes] == 1 && [dict size $bottoms] == 1} {
        set box [[lindex $row 0 1] getBBox]
        result channels 1 [format "%d tiles of %s, %.0f um2 each, in one row at y = %s um" \
            [llength $row] [lindex [dict keys $sizes] 0] [um2 [expr {[$box getDX] * [$box getDY]}]] \
            [lindex [dict keys $bottoms] 0]]
    } else {
        result channels 0 "[llength $row] tiles, sizes [join [dict keys $sizes] {, }], lower edges at y = [join [dict keys $bottoms] {, }] um"
    }

    # A channel that another macro reaches into is no plain channel.
    set channel_um  [dict get $target channel_um]
    set channel_dbu [expr {round($channel_um * $dbu)}]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[lindex $west 1] getBBox]
        set east_box [[lindex $east 1] getBBox]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        set channel [odb::Rect]
        $channel init [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]
        set inside {}
        foreach inst $macro_insts {
            if {$inst ne [lindex $west 1] && $inst ne [lindex $east 1] && [overlaps [$inst getBBox] $channel]} {
                lappend inside [$inst getName]
            }
        }
        result channels [expr {$gap > 0 && $gap <= $channel_dbu && ![llength $inside]}] \
            [format "%s to %s %.2f um%s, at most %.1f um" [[lindex $west 1] getName] [[lindex $east 1] getName] \
                [expr {double($gap) / $dbu}] [expr {[llength $inside] ? " with $inside in it" : ""}] $channel_um]
    }
}

# Every signal pin of the top as release 1.2 placed it, from the start DEF
# that the floorplan placed them from
if {[dict exists $target start_def]} {
    set ::frozen_pins_procs_only 1
    source $root/flow/lib/top_frozen_pins.tcl
    set wanted [start_pins $root/[dict get $target start_def]]
    set moved {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set name [$bterm getName]
        if {![dict exists $wanted $name] || $shapes ne [list [dict get $wanted $name]]} {
            lappend moved $name
        }
    }
    foreach name [lrange $moved 0 9] {
        puts "  $name differs from [dict get $target start_def]"
    }
    result pins [expr {![llength $moved] && [dict size $wanted]}] \
        "[llength $moved] signal pins differ from the [dict size $wanted] of [dict get $target start_def]"
}

# Least distance between macros, SRAMs and tiles alike: the NWell rule of
# the kit for NWells on different nets (NW.b1), which the sample buffer
# pairs broke where they abutted (specification, section 10.1)
if {[dict exists $target macro_space_um]} {
    source $root/flow/lib/top_macro_spacing.tcl
    set least_um [dict get $target macro_space_um]
    lassign [macro_spacing $least_um] close least least_pair count
    foreach pair [lrange $close 0 9] {
        puts "  [lindex $pair 0] to [lindex $pair 1]: [lindex $pair 2] um"
    }
    result macro_spacing [expr {![llength $close] && $count > 1}] \
        [format "%d macros, %d pairs closer than %.2f um; least %.3f um, %s" \
            $count [llength $close] $least_um $least [join $least_pair " to "]]
}

puts [format "check_floorplan %s: %s" $level [expr {$failures ? "$failures rules failed" : "every rule passed"}]]
exit [expr {$failures ? 1 : 0}]
