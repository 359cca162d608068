# ============================================================================
# pins.tcl   Pin placement by query
# ============================================================================

# Port names that match the patterns, buses in bit order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
                lappend found [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Pins on an edge (top, bottom, left, right) between two fractions of its
# length, in the order of the patterns, spread evenly on the layer's tracks
proc edge_pins {edge from to patterns} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set names [port_names $patterns]

    if {$edge in {top bottom}} {
        set layer  Metal2
        set pitch  0.48
        set length [expr {double([$die dx]) / $dbu}]
        set size   {0.24 0.96}
    } else {
        set layer  Metal3
        set pitch  0.42
        set length [expr {double([$die dy]) / $dbu}]
        set size   {0.96 0.24}
    }
    set tracks [expr {int(($to - $from) * $length / $pitch) / [llength $names]}]
    if {$tracks < 2} {
        error "pins: [llength $names] pins do not fit $edge $from-$to"
    }
    set first [expr {int(ceil($from * $length / $pitch)) + $tracks / 2}]

    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    foreach name $names {
        set along [format %.2f [expr {$first * $pitch}]]
        switch $edge {
            top    { set location [list $along $height] }
            bottom { set location [list $along 0] }
            left   { set location [list 0 $along] }
            right  { set location [list $width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr first $tracks
    }
}

# Pins placed here stay put through the flow's own pin placement.
proc fix_pins {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            $bpin setPlacementStatus FIRM
        }
    }
}
