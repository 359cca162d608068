# ============================================================================
# spare_list.tcl   Spare cells of a final database
# ============================================================================

# Run by openroad with SPARE_DB, SPARE_OUT (the list to write),
# SPARE_COMMIT and, after a metal change, SPARE_USED (the patch's used
# spares, each with the net it drives). SPARE_FAULT=open_input takes one
# spare NAND2 input off its tie in memory, to show that the list then fails.

proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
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

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) eq "open_input"} {
    set victim [$block findInst spare_00_nand2_1_0]
    if {$victim eq "NULL"} {
        fail "no spare_00_nand2_1_0 to take off its tie"
    }
    set pin [$victim findITerm A]
    $victim setDoNotTouch 0
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
}

# Used spares and the net each one drives
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set handle [open $::env(SPARE_USED) r]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set used {*}$line
        }
    }
    close $handle
    if {![dict size $used]} {
        fail "$::env(SPARE_USED) names no used spare"
    }
}

set rows {}
set clusters {}
set free_kinds {}
set used_kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    set master [$inst getMaster]
    set inputs {}
    set clock "-"
    set is_used [dict exists $used $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$name/$pin is open"
        }
        set driver [$net getFirstOutput]
        set tie ""
        if {$driver ne "NULL"} {
            switch -- [[[$driver getInst] getMaster] getName] {
                sg13g2_tielo {set tie low}
                sg13g2_tiehi {set tie high}
            }
        }
        if {$pin eq "CLK"} {
            set port [clock_port $iterm]
            if {$port ni {clk reg_clk}} {
                fail "$name/CLK reaches no clock port"
            }
            set clock "$port:[$net getName]"
        } elseif {$tie ne ""} {
            lappend inputs $pin=$tie:[$net getName]
        } elseif {$is_used} {
            lappend inputs $pin=[$net getName]
        } else {
            fail "$name/$pin is not tied"
        }
    }
    set output "-"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            ![string match sg13g2_tie* [$master getName]]} {
            set output [[$iterm getNet] getName]
            if {!$is_used} {
                fail "$name drives $output"
            }
        }
    }
    set kind [regsub {^sg13g2_} [$master getName] ""]
    if {$is_used} {
        if {$output ne [dict get $used $name]} {
            fail "$name drives '$output', the patch gives [dict get $used $name]"
        }
        dict incr used_kinds $kind
        dict unset used $name
    } elseif {![string match tie* $kind]} {
        dict incr free_kinds $kind
    }
    lassign [$inst getLocation] x y
    dict set clusters [lindex [split $name _] 1] 1
    lappend rows [format "%-22s %-18s %9.3f %9.3f %-6s %-10s %-5s %-48s %-10s %s" $name [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
        [expr {[$inst isDoNotTouch] ? "yes" : "no"}] [expr {$is_used ? "used" : "free"}] \
        [expr {[llength $inputs] ? [join $inputs ,] : "-"}] $output $clock]
}
if {![llength $rows]} {
    fail "[$block getName] has no spare cells"
}
if {[dict size $used]} {
    fail "used spares not in the database: [dict keys $used]"
}

set handle [open $::env(SPARE_OUT) w]
puts $handle "# Spare cells of [$block getName], written by scripts/spare_list.tcl (make handoff)"
puts $handle "# from its final database at commit $::env(SPARE_COMMIT)."
puts $handle "# [llength $rows] cells in [dict size $clusters] clusters. x and y are the cell's origin in um"
puts $handle "# (lower left corner of its placement box), orient is the DEF orientation, and"
puts $handle "# dont_touch is the database's flag. State is used for a spare that a metal"
puts $handle "# change has wired into the logic, free otherwise. Inputs give each pin's tie"
puts $handle "# (low for sg13g2_tielo, high for sg13g2_tiehi) and the tie's net, or, on a"
puts $handle "# used spare, its net;"
puts $handle "# output is the net that a used spare drives (free spares' outputs are open);"
puts $handle "# clock is a flop's clock port and the net on its CLK pin, behind the clock"
puts $handle "# tree's buffers."
set summary {}
foreach kind [lsort [dict keys $free_kinds]] {
    lappend summary "$kind [dict get $free_kinds $kind]"
}
puts $handle "# Free by kind: [join $summary {, }]"
set summary {}
foreach kind [lsort [dict keys $used_kinds]] {
    lappend summary "$kind [dict get $used_kinds $kind]"
}
puts $handle "# Used by kind: [expr {[llength $summary] ? [join $summary {, }] : {none}}]"
puts $handle [format "# %-20s %-18s %9s %9s %-6s %-10s %-5s %-48s %-10s %s" instance cell x y orient dont_touch state inputs output clock]
foreach row [lsort $rows] {
    puts $handle $row
}
close $handle
puts "spares: [llength $rows] cells in [dict size $clusters] clusters listed in $::env(SPARE_OUT)"
