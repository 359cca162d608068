# ============================================================================
# handoff.tcl   One hand-off view of a final database
# ============================================================================

set step   $::env(HANDOFF_STEP)
set block  $::env(HANDOFF_BLOCK)
set output $::env(HANDOFF_OUT)

proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

switch -- $step {
    netlist {
        read_db $::env(HANDOFF_DB)
        write_verilog -include_pwr_gnd $output/${block}_pg.v
    }

    spef {
        read_db $::env(HANDOFF_DB)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
        write_spef $output/$::env(HANDOFF_SPEF)
    }

    lef {
        read_db $::env(HANDOFF_DB)
        write_abstract_lef -bloat_occupied_layers $output/$block.lef
    }

    liberty {
        # Macro timing of the same corner, read ahead of the database
        foreach library $::env(HANDOFF_LIBS) {
            read_liberty $library
        }

        # The top's SDC sets a driver on every input, and write_timing_model
        # would count that driver into every arc. It is left out while the
        # SDC is read, as the tile's SDC does for its own views, and applied
        # after the model is written, for the pin limits.
        set ::handoff_drivers {}
        rename ::set_driving_cell ::handoff_set_driving_cell
        proc ::set_driving_cell {args} {
            lappend ::handoff_drivers $args
        }

        # Port limits of the SDC
        set ::handoff_max_transition {}
        rename ::set_max_transition ::handoff_set_max_transition
        proc ::set_max_transition {args} {
            lappend ::handoff_max_transition $args
            handoff_set_max_transition {*}$args
        }
        set ::handoff_max_capacitance {}
        rename ::set_max_capacitance ::handoff_set_max_capacitance
        proc ::set_max_capacitance {args} {
            lappend ::handoff_max_capacitance $args
            handoff_set_max_capacitance {*}$args
        }

        set ::env(BLOCK)        $block
        set ::env(VIEWS_DB)     $::env(HANDOFF_DB)
        set ::env(VIEWS_CORNER) $::env(HANDOFF_CORNER)
        source $::env(PROJECT_ROOT)/flow/lib/views.tcl

        set model views/${block}_$::env(HANDOFF_CORNER).lib
        if {![file exists $model]} {
            fail "views.tcl wrote no $model"
        }
        source $::env(PROJECT_ROOT)/scripts/liberty_limits.tcl
        file copy -force $model $output/[file tail $model]
    }

    leakage {
        foreach library $::env(HANDOFF_LIBS) {
            read_liberty $library
        }
        read_db $::env(HANDOFF_DB)

        # Every instance, spare and physical-only cells included
        set scene [sta::cmd_scene]
        set leakage 0.0
        foreach instance [get_cells *] {
            if {[get_lib_cells -quiet */[get_property $instance ref_name]] eq ""} {
                fail "no Liberty cell for [get_full_name $instance]"
            }
            set leakage [expr {$leakage + [lindex [sta::instance_power $instance $scene] 2]}]
        }
        set channel [open leakage_$::env(HANDOFF_CORNER).txt w]
        puts $channel [format "leakage_w %.6e" $leakage]
        close $channel
        puts [format "Leakage of $block at $::env(HANDOFF_CORNER): %.4g W in %d instances" \
            $leakage [llength [get_cells *]]]
    }

    default {
        fail "unknown step $step"
    }
}
