# ============================================================================
# flow_checks.tcl   Constraint, macro and supply checks after a stage
# ============================================================================

# Run in the block's work folder with BLOCK, PROJECT_ROOT, CHECK_DB (a
# database in the results folder), CHECK_MODE (an SDC of the block) and
# CHECK_LIBS set. Any finding exits non-zero, so the stage fails.

set block_name $::env(BLOCK)
set mode       $::env(CHECK_MODE)
set results    results/ihp-sg13g2/$block_name/base
set sdc        $::env(PROJECT_ROOT)/flow/$block_name/$mode.sdc
set findings   0
set covered    {}

proc finding {text} {
    global findings
    incr findings
    puts "FLOW CHECK FAIL $text"
}

# CHECK_LIBS holds the slow corner's Liberty of the cells and macros.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $results/$::env(CHECK_DB)

# ============================================================================
# Constraints
# ============================================================================

# Every pattern of an object query in the SDC must match something. Each
# pattern is tried alone, so one dead name in a list is not hidden by the
# others.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        if {"-of_objects" ni $args && "-quiet" ni $args && [llength $args]} {
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [::checked_COMMAND {*}$args]
    }]
}

read_sdc $sdc
foreach miss $::unmatched {
    finding "$mode.sdc: $miss matches nothing"
}

# Every port needs a clock, a case value or both bounds of a port delay. The
# timer starts an input without a delay at zero and reports nothing, so the
# constraints as written back are read instead.
write_sdc -no_timestamp checks_$mode.sdc
set written [open checks_$mode.sdc r]
foreach line [split [read $written] \n] {
    if {![regexp {^(create_clock|set_case_analysis|set_input_delay|set_output_delay) .*get_ports \{([^\}]*)\}} \
            $line -> command ports]} continue
    # write_sdc merges equal bounds into one line with neither flag, which
    # then covers both.
    set kinds [list $command]
    if {[regexp { -(min|max) } $line -> bound]} {
        set kinds [list "$command $bound"]
    } elseif {$command in {set_input_delay set_output_delay}} {
        set kinds [list "$command min" "$command max"]
    }
    foreach port $ports {
        foreach kind $kinds {
            dict set covered $port $kind 1
        }
    }
}
close $written

foreach {direction ports needed} [list input [all_inputs] set_input_delay \
        output [all_outputs] set_output_delay] {
    foreach port $ports {
        set name [get_full_name $port]
        set kinds [expr {[dict exists $covered $name] ? [dict get $covered $name] : {}}]
        if {[dict exists $kinds create_clock] || [dict exists $kinds set_case_analysis]} continue
        foreach bound {min max} {
            if {![dict exists $kinds "$needed $bound"]} {
                finding "$mode.sdc: $direction $name has no $bound delay"
            }
        }
    }
}

# check_setup returns 1 when it finds nothing.
if {[check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks] != 1} {
    finding "$mode.sdc: check_setup reports the problems above"
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        finding "macro $name is not placed"
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        finding "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        finding "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        finding "macro $name is turned to [$inst getOrient]"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box_of [lindex $macros $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box_of [lindex $macros $j]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

# Before the grid only the connections are judged.
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    finding "the block has no supply net"
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open > 10} {
    finding "[expr {$open - 10}] more supply pins are unconnected"
}

foreach net $supplies {
    if {![llength [$net getSWires]]} {
        finding "supply [$net getName] has no grid"
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        finding "supply [$net getName]: $message"
    }
}

puts "FLOW CHECK $block_name $::env(CHECK_DB) $mode: $findings findings"
exit [expr {$findings ? 1 : 0}]
