# ============================================================================
# clock.tcl   Tap balance and repair after the top's local trees
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ============================================================================
# Fanout of the local trees
# ============================================================================

# The tree builder gave the root buffers of two reg_clk taps 16 loads,
# against the kit's limit of 8. Such loads are split by position into
# groups of at most 8, each behind a buffer of its own, before the taps
# are balanced.
set ::fanout_limit 8

proc split_clock_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set groups [expr {([llength $loads] + $::fanout_limit - 1) / $::fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    set block [ord::get_db_block]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y
            incr sum_x $x
            incr sum_y $y
        }
        set name [$net getName]_split_$group
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
    }
    puts "clock_tree: [$net getName] split into $groups nets"
}

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $::fanout_limit} {
        split_clock_net $net
    }
}

# ============================================================================
# Tap balance
# ============================================================================

# Mean insertion inside the tile, written with its slow view
set channel [open $::env(TILE_VIEWS)/bf_tile_slow_clock.txt r]
if {![regexp {insertion_ns\s+(\S+)} [read $channel] -> ::tile_insertion]} {
    error "clock.tcl: no insertion_ns in the tile's clock figure"
}
close $channel

# Slow-corner arrival of every register, SRAM and tile clock pin
proc pin_arrivals {} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $arrivals
}

# Arrival of each group's registers as the balance counts it: tiles add
# their own insertion, SRAMs their lead
proc group_arrivals {} {
    set arrivals [pin_arrivals]
    set found {}
    dict for {name entry} $::clock_groups {
        lassign $entry tap sinks
        set sum 0.0
        foreach iterm $sinks {
            if {![dict exists $arrivals $iterm]} {
                error "clock.tcl: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set sum [expr {$sum + [dict get $arrivals $iterm]}]
        }
        set mean [expr {$sum / [llength $sinks]}]
        if {[string match *_tile_* $name]} {
            set mean [expr {$mean + $::tile_insertion}]
        } elseif {[string match *_sram_* $name]} {
            set mean [expr {$mean + $::sram_lead}]
        }
        dict set found $name $mean
    }
    return $found
}

# Buffers ahead of a group's tap, spread over a few sites beside it so
# that legalization moves them little
proc pad_group {name count} {
    lassign [dict get $::clock_groups $name] tap sinks
    set buffer [[$tap getFirstOutput] getInst]
    set input  [$buffer findITerm A]
    set wire   [$input getNet]
    lassign [[$buffer findITerm X] getAvgXY] found x y
    set done [expr {[dict exists $::pads $name] ? [dict get $::pads $name] : 0}]
    for {set index $done} {$index < $done + $count} {incr index} {
        set wire [clock_buffer $::delay_buffer ${name}_pad_$index \
            [expr {[um $x] + 4 * ($index % 6)}] [expr {[um $y] + 4 * ($index / 6)}] $wire]
    }
    $input disconnect
    $input connect $wire
    dict set ::pads $name [expr {$done + $count}]
}

# The target is the latest group. Later rounds pad only what legalization
# left short, with the delay of one pad taken from the rounds before.
set ::pads {}
set step   0.12
set before [group_arrivals]
set target [tcl::mathfunc::max {*}[dict values $before]]
for {set round 0} {$round < 3} {incr round} {
    set added {}
    dict for {name arrival} $before {
        set count [expr {int(round(($target - $arrival) / $step))}]
        if {$count > 0} {
            pad_group $name $count
            dict set added $name $count
        }
    }
    global_connect
    detailed_placement
    set after [group_arrivals]
    set steps {}
    dict for {name count} $added {
        lappend steps [expr {([dict get $after $name] - [dict get $before $name]) / $count}]
    }
    puts [format "clock_tree: round %d, target %.3f ns, %d pad buffers, groups %.3f to %.3f ns" $round $target \
        [tcl::mathop::+ 0 {*}[dict values $added]] \
        [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]]]
    if {![dict size $added]} break
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    set before $after
}

set arrivals [group_arrivals]
dict for {name arrival} $arrivals {
    puts [format "clock_tree: %-28s %.3f ns, %d pads" $name $arrival \
        [expr {[dict exists $::pads $name] ? [dict get $::pads $name] : 0}]]
}
puts [format "clock_tree: groups from %.3f to %.3f ns; means clk %.3f ns, reg_clk %.3f ns" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    [mean_clock_arrival clk slow] [mean_clock_arrival reg_clk slow]]

# ============================================================================
# Repair
# ============================================================================

# The port budgets count from the tree's mean arrival, which exists only
# now, so the constraints are read again before timing repair.
read_sdc $::env(TOP_SDC)
repair_timing_helper
detailed_placement
