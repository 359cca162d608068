# ============================================================================
# power_groups.tcl   Instance list of a final database
# ============================================================================

# The final database holds its own masters, so read_db needs no LEF.
read_db $::env(POWER_GROUPS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(POWER_GROUPS_OUT) w]

# One line per instance: name, master, master type, area, clock role
set count 0
foreach inst [$block getInsts] {
    set master  [$inst getMaster]
    set drives  0
    set on_clock 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {$clock} { set drives 1 }
        } elseif {[$iterm isInputSignal] && $clock} {
            set on_clock 1
        }
    }
    # A cell on a clock net with no output net is a load the tree builder
    # added for balance, so it is kept apart from the cells that drive.
    set role -
    if {$drives} {
        set role drives
    } elseif {$on_clock && $outputs == 0} {
        set role load
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area] $role] \t]
    incr count
}

puts $out "end\t$count"
close $out
