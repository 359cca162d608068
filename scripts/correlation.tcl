# ============================================================================
# correlation.tcl   Net and endpoint figures of one correlation view
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach name {CORRELATION_VIEW CORRELATION_ODB CORRELATION_SDC CORRELATION_OUT CORRELATION_TOP_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "correlation: $name is not set"
    }
}
set view   $::env(CORRELATION_VIEW)
set output $::env(CORRELATION_OUT)

proc need_file {path} {
    if {![file isfile $path]} {
        error "correlation: missing $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Design as the flow saw it at global route
# ----------------------------------------------------------------------------

# The stage's own session (load_design of ORFS) reads both corners, the
# stage's SDC and the platform's layer RC, propagates the clocks and
# estimates the parasitics from the global routes. The project's
# PLATFORM_TCL defines procedures alone, so it is left out.
if {$view eq "flow"} {
    define_corners slow fast
    foreach corner {slow fast} {
        set key [string toupper $corner]_LIB_FILES
        if {![info exists ::env($key)] || [llength $::env($key)] == 0} {
            error "correlation: $key is not set"
        }
        foreach library $::env($key) {
            read_liberty -corner $corner [need_file $library]
        }
    }
    read_db [need_file $::env(CORRELATION_ODB)]
    read_sdc [need_file $::env(CORRELATION_SDC)]
    set platform $::env(PLATFORM_DIR)
    if {[file exists $platform/derate.tcl]} {
        source $platform/derate.tcl
    }
    if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
        source [need_file $::env(LAYER_PARASITICS_FILE)]
    } else {
        source [need_file $platform/setRC.tcl]
    }
    set_propagated_clock [all_clocks]
    if {![grt::have_routes]} {
        error "correlation: $::env(CORRELATION_ODB) holds no global routes"
    }
    estimate_parasitics -global_routing
    set_cmd_units -time ns -capacitance fF -resistance kohm
    set max_scene {-scenes slow}
    set min_scene {-scenes fast}

# ----------------------------------------------------------------------------
# Design as sign-off timed it at one corner
# ----------------------------------------------------------------------------

# Sign-off's constraints as its timer held them (effective.sdc) are
# written in ns and fF, so the command units are set before they are
# read. The SPEF follows them, in sign-off's order.
} elseif {$view eq "signoff"} {
    if {![info exists ::env(CORRELATION_LIBS)] || [llength $::env(CORRELATION_LIBS)] == 0} {
        error "correlation: CORRELATION_LIBS is not set"
    }
    suppress_message STA 1212
    foreach library $::env(CORRELATION_LIBS) {
        read_liberty [need_file $library]
    }
    read_db [need_file $::env(CORRELATION_ODB)]
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc [need_file $::env(CORRELATION_SDC)]
    set spef [need_file $::env(CORRELATION_SPEF)]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set max_scene {}
    set min_scene {}
} else {
    error "correlation: unknown view $view"
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_parasitic_annotation

file mkdir $output
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins of each net
# ----------------------------------------------------------------------------

# Share of a net's global route on the level's top routing layer, from the
# guides' gcell boxes. A routed database has no guides and gets "-".
proc top_layer_share {net} {
    set top 0
    set total 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        if {[[$guide getLayer] getName] eq $::env(CORRELATION_TOP_LAYER)} {
            incr top $length
        }
        incr total $length
    }
    return [expr {$total ? [format %.3f [expr {double($top) / $total}]] : "-"}]
}

# Names are the timer's, which escape the odb's bus brackets differently.
set net_of {}
set fanout {}
set driver_master {}
set net_type {}
set span {}
set top_share {}
set units [$block getDbUnitsPerMicron]
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [get_full_name $sta_net]
    dict set net_type $name [$net getSigType]
    set box [$net getTermBBox]
    dict set span $name [format %.1f [expr {double([$box dx] + [$box dy]) / $units}]]
    dict set top_share $name [top_layer_share $net]
    set loads 0
    foreach pin [get_pins -of_objects $sta_net] {
        dict set net_of [get_full_name $pin] $name
        if {[sta::pin_direction $pin] eq "input"} {
            incr loads
        } else {
            dict set driver_master $name [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    dict set fanout $name $loads
}

# The timer gives a port no net, so ports are joined through the odb,
# whose names differ from the timer's by their escapes alone.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $net_type $name]} continue
    dict set net_of [string map {\\ {}} [$bterm getName]] $name
    if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr fanout $name
    } else {
        dict set driver_master $name port
    }
}

# ----------------------------------------------------------------------------
# Slew and capacitance of every pin with a limit
# ----------------------------------------------------------------------------

# The timer's check report lists every pin that has a limit when its
# count is not bounded. A line that is neither a heading nor a pin stops
# the run, so that a changed report format cannot pass unread.
proc limit_checks {kind scene_arguments} {
    sta::redirect_string_begin
    report_check_types -max_$kind -max_count 100000000 -no_line_splits -digits 5 {*}$scene_arguments
    set text [sta::redirect_string_end]
    set checks {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max (slew|capacitance)|Pin\s+Limit|-+)} $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$} \
                $line -> pin limit value slack]} {
            error "correlation: cannot read max $kind line: $line"
        }
        lappend checks [list $pin $limit $value]
    }
    if {![llength $checks]} {
        error "correlation: the max $kind report lists no pin"
    }
    return $checks
}

set capacitance {}
foreach check [limit_checks capacitance $max_scene] {
    lassign $check pin limit value
    if {![dict exists $net_of $pin]} continue
    set name [dict get $net_of $pin]
    if {![dict exists $capacitance $name] || $value > [lindex [dict get $capacitance $name] 1]} {
        dict set capacitance $name [list $pin $value $limit]
    }
}

# A net's slew is taken at the pin nearest its limit.
set slew {}
set unmapped {}
foreach check [limit_checks slew $max_scene] {
    lassign $check pin limit value
    if {![dict exists $net_of $pin]} {
        lappend unmapped $pin
        continue
    }
    set name [dict get $net_of $pin]
    set share [expr {$limit > 0 ? $value / $limit : 0}]
    if {![dict exists $slew $name] || $share > [lindex [dict get $slew $name] 3]} {
        dict set slew $name [list $pin $value $limit $share]
    }
}
puts "correlation: $view, [dict size $capacitance] nets with a capacitance limit,\
    [dict size $slew] with a slew limit, [llength $unmapped] slew pins on no signal net\
    ([join [lrange $unmapped 0 2] {, }] among them)"

set channel [open $output/nets_$view.tsv w]
puts $channel [join {net type driver fanout cap_pin cap_ff cap_limit_ff slew_pin slew_ns slew_limit_ns span_um top_layer_share} \t]
dict for {name type} $net_type {
    if {![dict exists $capacitance $name] && ![dict exists $slew $name]} continue
    set row [list $name $type \
        [expr {[dict exists $driver_master $name] ? [dict get $driver_master $name] : "-"}] \
        [dict get $fanout $name]]
    if {[dict exists $capacitance $name]} {
        lappend row {*}[dict get $capacitance $name]
    } else {
        lappend row - - -
    }
    if {[dict exists $slew $name]} {
        lappend row {*}[lrange [dict get $slew $name] 0 2]
    } else {
        lappend row - - -
    }
    lappend row [dict get $span $name] [dict get $top_share $name]
    puts $channel [join $row \t]
}
close $channel

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

# One path for each endpoint and clock group. Only the flow view is timed
# for hold here, since sign-off's fast corner is read from its own tables.
set sides {max}
if {$view eq "flow"} {
    lappend sides min
}
set channel [open $output/endpoints_$view.tsv w]
puts $channel [join {side role pin slack_ns} \t]
foreach side $sides {
    set scene_arguments [expr {$side eq "max" ? $max_scene : $min_scene}]
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 {*}$scene_arguments] {
        puts $channel [join [list $side [$end check_role] [get_full_name [$end pin]] \
            [format %.6f [expr {1e9 * [$end slack]}]]] \t]
        incr count
    }
    if {$count == 0} {
        error "correlation: no $side endpoint in the $view view"
    }
}
close $channel

set channel [open $output/worst_$view.tsv w]
foreach side {max min} {
    puts $channel "$side\t[format %.6f [expr {1e9 * [sta::worst_slack_cmd $side]}]]"
}
close $channel
