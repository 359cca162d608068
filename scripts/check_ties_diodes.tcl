# ============================================================================
# check_ties_diodes.tcl   Tie sharing and antenna diodes of a final database
# ============================================================================

# Run with CHECK_DB, CHECK_RESULTS, CHECK_STEPS (the steps that repair
# antennas) and TIE_DISTANCE set. CHECK_BAD (fanout, distance or diode) first spoils the
# database in memory, and the check must then fail.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {$::env(TIE_DISTANCE) * $dbu}]
set fanout_limit 8
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "check: [$inst getName] has no output"
}

set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend ties $inst
    }
}
if {[llength $ties] < 2} {
    error "check: [llength $ties] tie cells in $::env(CHECK_DB)"
}

# Bad inputs
set bad [expr {[info exists ::env(CHECK_BAD)] ? $::env(CHECK_BAD) : ""}]
set shared [lsearch -all -inline -not -glob [lmap inst $ties {$inst getName}] spare_*]
switch -- $bad {
    "" {}
    fanout {
        set first [$block findInst [lindex $shared 0]]
        set net [[tie_output $first] getNet]
        foreach name [lrange $shared 1 end] {
            if {[llength [$net getITerms]] > $fanout_limit + 1} break
            set other [$block findInst $name]
            if {[[$other getMaster] getName] ne [[$first getMaster] getName]} continue
            foreach iterm [[[tie_output $other] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $net
            }
        }
        puts "bad input: [$first getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    distance {
        set first [$block findInst [lindex $shared 0]]
        lassign [$first getLocation] x y
        $first setPlacementStatus PLACED
        $first setLocation [expr {$x > 300 * $dbu ? $x - 200 * $dbu : $x + 200 * $dbu}] $y
        puts "bad input: [$first getName] moved 200 um"
    }
    diode {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] bad_diode]
        [$inst findITerm A] connect $net
        puts "bad input: bad_diode on [$net getName]"
    }
    moved_diode {
        set diode ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                set diode $inst
                break
            }
        }
        if {$diode eq ""} {
            error "check: no diode to move"
        }
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1 &&
                $net ne [[$diode findITerm A] getNet]} break
        }
        [$diode findITerm A] disconnect
        [$diode findITerm A] connect $net
        puts "bad input: [$diode getName] moved to [$net getName]"
    }
    default {
        error "check: unknown bad input $bad"
    }
}

# Ties: loads and distance
# The spares' ties serve their own cluster and are held to the fanout limit
# alone.
set loads_total 0
set worst 0
foreach inst $ties {
    set output [tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] drives no net"
        continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        incr loads
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        if {![string match spare_* [$inst getName]]} {
            set worst [expr {max($worst, $distance)}]
        }
        if {$distance > $limit && ![string match spare_* [$inst getName]]} {
            fail [format "%s is %.1f um from %s/%s" [$inst getName] [expr {double($distance) / $dbu}] \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {$loads > $fanout_limit} {
        fail "[$inst getName] drives $loads pins, more than $fanout_limit"
    }
    if {$loads == 0 && ![llength [$net getBTerms]]} {
        fail "[$inst getName] drives nothing"
    }
    incr loads_total $loads
}
puts [format "ties: %d cells, %d pins, farthest pin of a shared tie %.1f um, limit %.1f um" \
    [llength $ties] $loads_total [expr {double($worst) / $dbu}] $::env(TIE_DISTANCE)]

# Diodes: each placed by a repair on a net that its check named
set named {}
set placed {}
foreach step $::env(CHECK_STEPS) {
    foreach kind {nets diodes} {
        set path $::env(CHECK_RESULTS)/antenna_${step}_$kind.tsv
        set channel [open $path r]
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        foreach line $lines {
            if {$line eq ""} continue
            set fields [split $line "\t"]
            if {$kind eq "nets" && [llength $fields] == 3 && [lindex $fields 1] eq "left"} {
                if {$step eq [lindex $::env(CHECK_STEPS) end]} {
                    fail "[lindex $fields 2] is still over the antenna ratio after the $step repair"
                }
            } elseif {$kind eq "nets" && [llength $fields] == 3} {
                dict set named $step [lindex $fields 2] 1
            } elseif {$kind eq "diodes" && [llength $fields] == 4} {
                dict set placed [lindex $fields 2] [list $step [lindex $fields 3]]
            } else {
                error "check: unparsed line in $path: $line"
            }
        }
    }
}
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    incr diodes
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        fail "diode $name was placed by no recorded repair"
        continue
    }
    lassign [dict get $placed $name] step net
    if {![dict exists $named $step $net]} {
        fail "diode $name was placed on $net, which the $step check did not name"
    }
    set now [[$inst findITerm A] getNet]
    if {$now eq "NULL"} {
        fail "diode $name is on no net"
    } elseif {[$now getName] ne $net && ![dict exists $named route [$now getName]] &&
              ![dict exists $named eco [$now getName]]} {
        fail "diode $name is now on [$now getName], which no check named"
    }
}
puts "diodes: $diodes in the database, [dict size $placed] recorded as placed"

if {$failures} {
    error "check: $failures failures"
}
puts "PASS ties and diodes"
