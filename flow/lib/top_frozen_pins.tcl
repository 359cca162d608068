# ============================================================================
# top_frozen_pins.tcl   Signal pins of a level as its start DEF has them
# ============================================================================

# Sourced by the floorplan step as FOOTPRINT_TCL. FROZEN_PINS_DEF is a
# gzip-compressed DEF (start/LEVEL.def.gz). Every signal pin of the level
# gets the shape, layer and place of the pin of that name in the DEF, and
# is FIRM, so that the pin placement after global placement leaves it; the
# supply pins come from the grid. A port that the DEF lacks, a pin of the
# DEF that the level lacks, or a record that this reader does not
# understand stops the step. The floorplan check reads the same DEF with
# start_pins and holds the placed pins to it.

# Signal pins of a DEF: name to {layer x1 y1 x2 y2}, in DBU of the die
proc start_pins {def} {
    if {![file exists $def]} {
        error "frozen_pins: no start DEF $def"
    }
    set text [exec gzip -dc $def | sed -n {/^PINS /,/^END PINS/p}]
    if {![regexp {^PINS (\d+) ;} $text -> declared]} {
        error "frozen_pins: $def has no PINS section"
    }

    set seen 0
    set pins {}
    foreach record [lrange [split [string map {"\n" " "} $text] ";"] 1 end] {
        set record [string trim $record]
        if {$record eq "" || $record eq "END PINS"} continue
        if {![regexp {^- (\S+) } $record -> name]} {
            error "frozen_pins: unread record '[string range $record 0 80]'"
        }
        incr seen
        if {[string match "*+ SPECIAL*" $record]} continue
        set boxes [regexp -all -inline \
            {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
        if {[llength $boxes] != 6 ||
            ![regexp {\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $record -> status x y orient]} {
            error "frozen_pins: pin $name is not one placed box: '$record'"
        }
        if {$orient ne "N"} {
            error "frozen_pins: pin $name has orientation $orient"
        }
        lassign [lrange $boxes 1 end] layer_name x1 y1 x2 y2
        dict set pins $name [list $layer_name [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    if {$seen != $declared} {
        error "frozen_pins: $def declares $declared pins and holds $seen"
    }
    return $pins
}

# The start DEF's signal pins on the level's ports
proc frozen_pins {def} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set pins  [start_pins $def]
    dict for {name shape} $pins {
        lassign $shape layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "frozen_pins: $name of the start DEF is no port of [$block getName]"
        }
        if {[llength [$bterm getBPins]]} {
            error "frozen_pins: $name already has a pin"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "frozen_pins: pin $name is on an unknown layer $layer_name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }

    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "frozen_pins: [llength $missing] ports have no pin in $def, such as [lrange $missing 0 4]"
    }
    puts "frozen_pins: [dict size $pins] signal pins from $def"
}

if {![info exists ::frozen_pins_procs_only]} {
    frozen_pins $::env(FROZEN_PINS_DEF)
}
