# ============================================================================
# antenna.tcl   Antenna check and repair on the routed layout
# ============================================================================

# Diodes go only on nets that the check on the routed layout names. Each
# round appends the nets over the ratio to antenna_STEP_nets.tsv and the
# diodes that the repair placed to antenna_STEP_diodes.tsv in the results
# folder, which the diode check reads with the final database.
proc antenna_violations {report} {
    set count [check_antennas -report_file $report]
    set nets {}
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $channel
    set nets [lsort -unique $nets]
    if {[llength $nets] != $count} {
        error "antenna: $count nets over the ratio, [llength $nets] named in $report"
    }
    return $nets
}

proc diode_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            dict set names [$inst getName] [[[$inst findITerm A] getNet] getName]
        }
    }
    return $names
}

# The flow's check sees neither the metal inside a macro that joins a net
# to its gates nor the gate shapes that the kit's deck measures on the
# merged layout. On the first layout of the register bus repair that deck
# (make antenna-strict) read 295 where this check read 159 (a flop input
# on a sample buffer output), and 224 for 177 (a tile's scan input). With
# ANTENNA_CAR_SHARE set, the check and repair below hold every gate to
# that share of the kit's cumulative ratios, which are put back after.
proc antenna_share {share} {
    set rules {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        if {[$rule getCAR] > 0} {
            lappend rules $rule [$rule getCAR]
            $rule setCAR [expr {$share * [$rule getCAR]}]
        }
    }
    return $rules
}

proc antenna_repair {step label route_arguments {rounds 3}} {
    set record $::env(RESULTS_DIR)/antenna_$step
    set kit_rules {}
    if {[info exists ::env(ANTENNA_CAR_SHARE)]} {
        set kit_rules [antenna_share $::env(ANTENNA_CAR_SHARE)]
    }
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set nets [antenna_violations $::env(REPORTS_DIR)/antenna_${label}_$round.log]
        puts "antenna: $label round $round, [llength $nets] nets over the ratio"
        if {![llength $nets] || $round > $rounds} break

        set channel [open ${record}_nets.tsv a]
        foreach net $nets {
            puts $channel "$label\t$round\t$net"
        }
        close $channel

        set before [diode_names]
        repair_antennas
        set channel [open ${record}_diodes.tsv a]
        set placed 0
        dict for {name net} [diode_names] {
            if {![dict exists $before $name]} {
                puts $channel "$label\t$round\t$name\t$net"
                incr placed
            }
        }
        close $channel
        puts "antenna: $label round $round, $placed diodes placed"
        detailed_route {*}$route_arguments
    }

    # Nets still over the ratio are recorded, and the diode check fails on
    # them when the last step left them.
    set channel [open ${record}_nets.tsv a]
    foreach net $nets {
        puts $channel "$label\tleft\t$net"
    }
    close $channel
    foreach {rule ratio} $kit_rules {
        $rule setCAR $ratio
    }
    return [llength $nets]
}

proc antenna_record_start {step} {
    foreach kind {nets diodes} {
        set channel [open $::env(RESULTS_DIR)/antenna_${step}_$kind.tsv w]
        close $channel
    }
}

# The antenna repair numbers its diodes ANTENNA_n from the first free n at
# its first call in a session, and stops at the first name that is taken
# (signal 11 in setDiodeLoc). A session that removes diodes therefore calls
# it once before any removal, with no iteration, to fix the count above
# every diode's number.
proc antenna_count_diodes {} {
    repair_antennas -iterations 0
}

# A repair that buffers a net can leave a diode on a new net that no check
# named. Such diodes are removed, with the wire of their net, and the nets
# are returned to be routed again.
proc drop_unnamed_diodes {} {
    set named {}
    foreach step {route eco} {
        set path $::env(RESULTS_DIR)/antenna_${step}_nets.tsv
        if {$step eq "route" && ![file exists $path]} {
            error "antenna: no record $path"
        }
        if {![file exists $path]} continue
        set channel [open $path r]
        foreach line [split [read $channel] "\n"] {
            set fields [split $line "\t"]
            if {[llength $fields] == 3 && [lindex $fields 1] ne "left"} {
                dict set named [lindex $fields 2] 1
            }
        }
        close $channel
    }
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [dict exists $named [$net getName]]} continue
        if {$net ne "NULL"} {
            lappend nets $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        odb::dbInst_destroy $inst
    }
    puts "antenna: [llength $nets] diodes on nets that no check named removed"
    return $nets
}
