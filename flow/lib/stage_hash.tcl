# ============================================================================
# stage_hash.tcl   Content hash of a flow stage's inputs
# ============================================================================

# Usage: tclsh stage_hash.tcl ROOT BLOCK STAGE
# Prints the hash of the stage's own inputs and of the stamp that the stage
# before it left, so a change anywhere upstream reaches every later stage.

lassign $argv root block stage
set block_dir $root/flow/$block
set stamps    $root/build/flow/$block/stamps

proc slurp {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

# Text of one ruled section of the block's config.mk, without its rules and
# blank lines, so that a section added below leaves it unchanged
proc section {path title} {
    set text ""
    set name ""
    set previous ""
    foreach line [split [slurp $path] \n] {
        if {[regexp {^# -+$} $previous] && [regexp {^# ([A-Z].*)$} $line -> heading]} {
            set name $heading
        }
        set previous $line
        if {$name eq $title && ![regexp {^(# -+)?\s*$} $line]} {
            append text $line \n
        }
    }
    return $text
}

proc recorded {stamps stage} {
    set path $stamps/$stage
    if {![file exists $path]} {
        return "none"
    }
    return [string trim [slurp $path]]
}

# Procedures sourced inside the ORFS sessions. The stand-alone scripts of
# this folder change no database, and antenna.tcl, used from routing on,
# is hashed with the route and final stages.
set standalone {stage_hash.tcl flow_checks.tcl cell_count.tcl views.tcl antenna.tcl}
set library {}
foreach path [lsort [glob -nocomplain $root/flow/lib/*.tcl]] {
    set name [file tail $path]
    if {$name in $standalone} continue
    if {$block ne "bf_top" && [string match top_* $name]} continue
    lappend library $path
}

# The tile reads only its own units, so a change of the top's RTL leaves it
set rtl [list $root/rtl/bf_pkg.sv]
foreach path [lsort [glob -nocomplain $root/rtl/*.sv]] {
    set name [file tail $path]
    if {$name eq "bf_pkg.sv"} continue
    if {$block eq "bf_tile" && ![string match bf_tile*.sv $name] && $name ne "bf_clock_gate.sv"} continue
    lappend rtl $path
}

set config $block_dir/config.mk
set text ""
switch -- $stage {
    synth {
        append text [section $config Design] [section $config Synthesis]
        foreach path $rtl {
            append text [slurp $path]
        }
        regexp -line {^set clk_period .*$} [slurp $block_dir/func.sdc] period
        append text $period
        # The top is synthesized around the tile's views
        if {$block eq "bf_top"} {
            append text [recorded $root/build/flow/bf_tile/stamps views]
        }
    }
    floorplan {
        append text [recorded $stamps synth] [section $config Floorplan]
        foreach path [concat $library [lsort [glob -nocomplain $block_dir/*.sdc]]] {
            append text [slurp $path]
        }
        foreach name {setup.tcl floorplan.tcl pdn.tcl} {
            if {[file exists $block_dir/$name]} {
                append text [slurp $block_dir/$name]
            }
        }
        # The top's pins come from its start DEF
        if {$block eq "bf_top"} {
            append text [slurp $root/start/bf_top.def.gz]
        }
    }
    place {
        append text [recorded $stamps floorplan] [section $config Placement]
        foreach name {place.tcl place_repair.tcl} {
            if {[file exists $block_dir/$name]} {
                append text [slurp $block_dir/$name]
            }
        }
    }
    cts {
        append text [recorded $stamps place] [section $config "Clock tree"]
        append text [slurp $block_dir/clock.tcl]
        if {[file exists $block_dir/clock_tree.tcl]} {
            append text [slurp $block_dir/clock_tree.tcl]
        }
    }
    route {
        append text [recorded $stamps cts] [section $config Routing]
        append text [slurp $root/flow/lib/antenna.tcl]
        foreach name {route.tcl detail_route.tcl} {
            if {[file exists $block_dir/$name]} {
                append text [slurp $block_dir/$name]
            }
        }
    }
    final {
        append text [recorded $stamps route] [section $config Finish]
        append text [slurp $root/flow/lib/antenna.tcl]
        if {[file exists $block_dir/eco.tcl]} {
            append text [slurp $block_dir/eco.tcl]
        }
    }
    views {
        lassign [lrange $argv 3 end] source
        append text [recorded $stamps $source] $source
        foreach path [list $root/flow/lib/views.tcl $block_dir/func.sdc] {
            append text [slurp $path]
        }
    }
    default {
        puts stderr "stage_hash.tcl: unknown stage $stage"
        exit 1
    }
}

puts [string range [lindex [exec sha256sum << $text] 0] 0 15]
