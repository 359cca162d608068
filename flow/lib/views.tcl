# ============================================================================
# views.tcl   Abstract and timing views of a hardened level
# ============================================================================

# Run in the block's work folder with BLOCK, PROJECT_ROOT, VIEWS_DB and
# VIEWS_CORNER (slow, typ, fast, or lef for the abstract) set. Each corner
# needs a session of its own.

set block_name $::env(BLOCK)
set corner     $::env(VIEWS_CORNER)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
file mkdir views

read_db $::env(VIEWS_DB)

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers views/$block_name.lef

    # The level uses Metal5 only for its supply straps, which are pins of
    # the abstract. The bloated obstruction would close Metal5 over the
    # whole level, so it is cut down to a band of 10 um along the south and
    # north edges, where the pins are, and the top can route across the
    # level between the straps. Without the bands the top's router ran
    # Metal5 wires over the pin edge that it could reach only by wrong-way
    # jogs (over 100 Metal5 shorts).
    set channel [open views/$block_name.lef r]
    set text [read $channel]
    close $channel
    set pattern {\n    LAYER Metal5 ;\n     RECT  0 0 (\S+) (\S+) ;}
    if {![regexp $pattern $text -> right top]} {
        error "views: expected one Metal5 obstruction over the whole of $block_name"
    }
    set band 10.0
    set bands [format "\n    LAYER Metal5 ;\n     RECT  0 0 %s %.2f ;\n     RECT  0 %.2f %s %s ;" \
        $right $band [expr {$top - $band}] $right $top]
    regsub $pattern $text $bands text

    # Antenna values of the pins
    # write_abstract_lef gives the pins no antenna values, so the top's
    # antenna check would not see the gates behind an input. Each input gets
    # the gate area of the cells that its net reaches, from the kit's cell
    # LEF. Diffusion is left out, at outputs and at the tile's own input
    # diodes, because inside the tile it may join the pin only above the
    # top's wires, and the check must then treat the top's gates as bare.
    set channel [open $platform/lef/sg13g2_stdcell.lef r]
    set macro ""
    set pin ""
    set antenna {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> macro]} continue
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {[regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
            dict set antenna $macro/$pin $kind $area
        }
    }
    close $channel
    set valued 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        set areas {GATE 0.0}
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $antenna $key]} {
                error "views: no antenna area for $key"
            }
            dict for {kind area} [dict get $antenna $key] {
                if {$kind eq "GATE" && [$bterm getIoType] eq "INPUT"} {
                    dict set areas GATE [expr {[dict get $areas GATE] + $area}]
                }
            }
        }
        if {[$bterm getIoType] eq "INPUT" && [dict get $areas GATE] == 0.0} {
            error "views: input [$bterm getName] reaches no gate"
        }
        if {[$bterm getIoType] ne "INPUT"} continue
        set lines {}
        dict for {kind area} $areas {
            if {$area > 0.0} {
                lappend lines [format "    ANTENNA%sAREA %.4f LAYER %s ;" $kind $area \
                    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
            }
        }
        set name [string map {[ \\[ ] \\]} [$bterm getName]]
        set head "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE SIGNAL ;"
        if {![regsub "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE SIGNAL ;" $text \
                [string map {\\ \\\\ & \\&} "$head\n[join $lines \n]"] text]} {
            error "views: no PIN [$bterm getName] in the abstract"
        }
        incr valued
    }
    puts "views: antenna values on $valued pins"

    set channel [open views/$block_name.lef w]
    puts -nonewline $channel $text
    close $channel
    exit
}

read_liberty $platform/lib/[dict get $libraries $corner]

# The SDC leaves out the port drivers for views.
set ::timing_views 1
read_sdc $::env(PROJECT_ROOT)/flow/$block_name/func.sdc
source $platform/setRC.tcl

# Routed or placed level
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A routed level is extracted as sign-off extracts it, with the cut resistances
# of the technology LEF and the capacitance scaled to the corner's RC
# (max RC at slow, min RC at fast), and its tree is propagated. A placed
# level has estimated wires and an ideal clock. With the nominal extraction the tile's
# insertion read 0.72 ns at slow, against 0.96 ns with sign-off's
# parasitics, and the top's taps were balanced to the smaller figure.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
if {$routed} {
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef views/${block_name}_$corner.spef
    write_spef $spef
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    set unit [format "*C_UNIT %.2f PF" [dict get $capacitance_scale $corner]]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit text] != 1} {
        error "views: no capacitance unit of 1 PF in $spef"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef $spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The model would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
    views/${block_name}_$corner.lib

# Mean clock insertion from the clock pin to the registers, which the top's
# tree allows for at the tile's clock pin. The pin gets the slew of the
# top's tap buffer (0.12 ns at slow in flat timing), after the timing
# model is written, so that the model's arcs keep their own input slew. A
# placed level has no tree yet.
set_input_transition 0.12 [get_ports clk]
set insertion [expr {$routed ? [mean_clock_arrival clk] : 0.0}]
set channel [open views/${block_name}_${corner}_clock.txt w]
puts $channel [format "insertion_ns %.4f" $insertion]
close $channel
puts [format "Mean clock insertion at $corner: %.3f ns" $insertion]
