# ============================================================================
# eco.tcl   Repair of the routed top with sign-off's parasitics
# ============================================================================

# The flow repairs with nominal, estimated parasitics. Sign-off extracts
# the routed top with max RC at the slow corner and min RC at the fast one,
# and found a few pins over the slew and capacitance limits and a hold miss
# of 29 ps that the flow had seen as met. This stage extracts the routed
# database as sign-off does, removes stray antenna diodes, buffers bare
# scan inputs, delays the reset pins ahead of their synchronizers, trims
# the clock taps that came out late, repairs, strengthens drivers near a
# limit, routes every signal net again, and strengthens the drivers that
# the new routes leave over a limit.
# It reads the routed database before fill cells and writes 5_route.odb,
# so that it can be run again on the same input.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Parasitics as sign-off extracts them
# ============================================================================

set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set nominal $::env(RESULTS_DIR)/5_4_eco_nominal.spef
write_spef $nominal

proc scaled_spef {nominal corner scale} {
    set channel [open $nominal r]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text [format "*C_UNIT %.2f PF" $scale] text] != 1} {
        error "eco: no capacitance unit of 1 PF in $nominal"
    }
    set path $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

read_spef -corner slow [scaled_spef $nominal slow 1.12]
read_spef -corner fast [scaled_spef $nominal fast 0.88]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair
# ============================================================================

# The global router closes every layer over a block, so the tiles are
# typed as covers for its calls, as in route.tcl.
proc as_cover {command args} {
    set tile [[ord::get_db] findMaster bf_tile]
    $tile setType COVER
    set failed [catch {$command {*}$args} message options]
    $tile setType BLOCK
    return -options $options $message
}

source $::env(FASTROUTE_TCL)
as_cover antenna_count_diodes
remove_fillers
as_cover global_route -start_incremental

# A diode stays on its net when a repair moves its gate behind a new
# buffer. Two kinds are removed: diodes more than 50 um from every gate of
# their net (a buffer drove 343 fF, two such diodes 700 um
# away), and buffers that drive diodes alone or nothing once those are
# gone. Nets that reach a tile input keep their diodes, since they protect
# the tile's gates. The antenna check after the routing below judges the
# rest.
proc is_diode {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

proc reaches_tile {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bf_tile"} {
            return 1
        }
    }
    return 0
}

set stray_distance [expr {50 * [$block getDbUnitsPerMicron]}]
set changed {}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set pin [$inst findITerm A]
    set net [$pin getNet]
    if {$net eq "NULL" || [reaches_tile $net]} continue
    lassign [$pin getAvgXY] found diode_x diode_y
    set nearest inf
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm] || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set nearest [expr {min($nearest, abs($x - $diode_x) + abs($y - $diode_y))}]
    }
    if {$nearest > $stray_distance} {
        dict set changed [$net getName] $net
        odb::dbInst_destroy $inst
        incr removed
    }
}

set buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set diodes {}
    set others 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_diode $iterm]} {
            lappend diodes [$iterm getInst]
        } else {
            incr others
        }
    }
    if {$others || [llength [$output getBTerms]]} continue
    set input [[$inst findITerm A] getNet]
    dict set changed [$input getName] $input
    foreach diode $diodes {
        odb::dbInst_destroy $diode
        incr removed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr buffers
}
puts "eco: $removed antenna diodes and $buffers buffers that drove diodes alone removed"

# Scan inputs whose chain starts at a top flop reach it without a buffer
# (scan_in[16], [17] and [21]), which sign-off does not allow at a port. A
# buffer is put at each such port, and placement moves it into the core.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare {}
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare $iterm
        }
    }
    if {![llength $bare]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $buffer setLocation [expr {max([$box xMin], 10 * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $bare {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    dict set changed [$net getName] $net
    incr port_buffers
}
global_connect
puts "eco: $port_buffers input ports buffered"

# ============================================================================
# Reset synchronizers
# ============================================================================

# The reset pins reach the first stage of their synchronizers through a
# buffer or two. The functional constraints exclude the reset pins from
# hold, since the synchronizer resolves them, so the flow never pads that
# path; in the shift mode flat timing at the fast corner read a hold of
# -14 ps at u_rst_sync.u_sync.stage1 against the registers' mean arrival
# (release run of 2026-12-24).
# The first stage of each synchronizer gets a delay cell in front of its
# data pin. The release of the reset comes a fraction of a nanosecond
# later, against a budget of a whole clock period. The register bus's
# data pins that the reset pins reach through the synchronizers' test
# bypass lie behind the whole reset tree and get none. Flat timing checks
# their hold in the shift mode.
set held 0
foreach port {rst_n reg_rst_n} {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        if {![string match {u_*rst_sync.u_sync.stage1*} [get_full_name $pin]]} continue
        set data [sta::sta_to_db_pin $pin]
        set flop [$data getInst]
        set net  [$data getNet]
        set name reset_hold_$held
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] $name]
        lassign [$flop getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $data disconnect
        $data connect $output
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        dict set changed [$net getName] $net
        puts "eco: $port reaches [get_full_name $pin]; $name put in front of it"
        incr held
    }
}
if {$held != 2} {
    error "eco: $held synchronizer stages reached from the reset pins; expected one for each synchronizer"
}
global_connect

# ============================================================================
# Tap trim
# ============================================================================

# clock_tree.tcl pads every tap of the top with buffers of about 0.11 ns
# at the slow corner, counted on estimated wires at placement, until its
# registers meet the tiles' registers. On the extracted layout some groups
# end later than that: flat timing put port registers of clk up to 0.153 ns
# after the mean of all registers, against the plan's 0.15 ns (release
# run of 2026-12-24). The tiles
# hold most of the registers, so their mean (the arrival at each tile's
# clock pin plus the tile's own insertion, from its slow view) stands for
# that mean here. A group whose latest register is more than 0.12 ns after
# it loses pads next to its tap, one at a time, while its earliest
# register stays within 0.12 ns before it. The 30 ps left of the window
# cover the top's share of the mean and the change of the clock wires in
# the routing below.
source /opt/signoff/sdc.tcl
set window 0.12
set channel [open $::env(TILE_VIEWS)/bf_tile_slow_clock.txt r]
if {![regexp {insertion_ns\s+(\S+)} [read $channel] -> tile_insertion]} {
    error "eco: no insertion_ns in the tile's clock figure"
}
close $channel

proc slow_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
        error "eco: no slow arrival of clk at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $found clk slow]]
}

set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set tile_times {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bf_tile"} {
        lappend tile_times [expr {[slow_arrival [get_pins [$inst getName]/clk]] + $tile_insertion}]
    }
}
if {[llength $tile_times] != 4} {
    error "eco: [llength $tile_times] tile clock pins timed, wanted 4"
}
set reference [expr {[tcl::mathop::+ {*}$tile_times] / 4.0}]

# Registers of each tap, found by walking up their clock nets
set tap_of {}
set offsets {}
dict for {pin corners} $registers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set start [$net getName]
    if {![dict exists $tap_of $start]} {
        set tap ""
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match *_tap [$driver getName]]} {
                set tap $driver
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        dict set tap_of $start $tap
    }
    set tap [dict get $tap_of $start]
    if {$tap eq ""} {
        error "eco: no tap above [get_full_name $pin]"
    }
    dict lappend offsets [$tap getName] [expr {[sta::time_sta_ui [dict get $corners slow]] - $reference}]
}

set trimmed 0
dict for {tap_name values} $offsets {
    set latest   [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set tap   [$block findInst $tap_name]
    set input [$tap findITerm A]
    set count 0
    while {$latest > $window} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match *_pad_* [[$driver getInst] getName]]} break
        set pad [$driver getInst]
        set pad_in [$pad findITerm A]
        set step [expr {[slow_arrival [get_pins [$pad getName]/X]] - [slow_arrival [get_pins [$pad getName]/A]]}]
        if {$earliest - $step < -$window} break
        set feed [$pad_in getNet]
        set output [$driver getNet]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        dict set changed [$feed getName] $feed
        set latest   [expr {$latest - $step}]
        set earliest [expr {$earliest - $step}]
        incr count
        incr trimmed
    }
    puts [format "eco: %-28s %4d registers %+.3f to %+.3f ns, %d pads removed" $tap_name \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
}
puts [format "eco: tiles' mean arrival %.3f ns at slow; %d pads removed" $reference $trimmed]

# Placement and connections of every instance before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock slew at the registers
# The tree builder can leave an inner net of sg13g2_buf_4 on registers
# 400 um apart: on the first layout of the register bus repair the tap of
# lanes 2 and 3 gave 0.32 ns at the slow corner and 0.20 ns at the typical
# one, against sign-off's 0.15 ns there. The driver of a register clock
# pin above 0.20 ns at the slow corner gets the next larger buffer, twice
# at most.
set clock_slew 0.20
set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 0} {$pass < 2} {incr pass} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_slew} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $larger [[$inst getMaster] getName]]} {
            dict set drivers [$inst getName] [dict get $larger [[$inst getMaster] getName]]
        }
    }
    dict for {name cell} $drivers {
        replace_cell [get_cells $name] $cell
        puts "eco: clock driver $name made $cell for the slew at its registers"
    }
}

repair_design -slew_margin 10 -cap_margin 10

# The repair leaves SRAM inputs over their own slew limit (0.595 ns at the
# slow corner): a buf_2 drove a delay table's A_DIN[39] through 292 fF with
# 1.32 ns. A buffer that drives an SRAM input above 75% of that limit is
# made sg13g2_buf_16, and another driver gets the strongest cell of its
# kind. The routing after the repair moves the slew: at 80% two pins ended
# 1% to 3% over the limit. At 65% (30 drivers), and for every SRAM input
# more than 200 um from its driver (161 buffers), the larger inputs broke
# the slew and capacitance limits upstream.
set sram_slew 0.446
set sized 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $sram_slew} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[regexp {^sg13g2_buf_[1248]$} $master]} {
            set stronger sg13g2_buf_16
        } elseif {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind drive]} {
            set stronger $master
            foreach candidate {2 4 8} {
                if {$candidate > $drive && [get_lib_cells -quiet */${kind}_$candidate] ne ""} {
                    set stronger ${kind}_$candidate
                }
            }
        } else {
            set stronger $master
        }
        if {$stronger eq $master} {
            puts "eco: [get_full_name $pin] is driven by [$driver_inst getName] ($master), which is not sized"
            continue
        }
        replace_cell [get_cells [$driver_inst getName]] $stronger
        incr sized
    }
}
puts "eco: $sized drivers of SRAM inputs made stronger"

# Nets near their driver's capacitance limit. The routing below moves
# every signal wire, and a net that was under the limit here can end over
# it: a bus register's output, at 268 fF of 300 fF here, ended at 335 fF
# at sign-off (release run of 2026-12-24). repair_design judges by
# estimated wires (EST-0027), and a second repair_design after the
# strengthening above changed nothing, so a driver that carries more than
# 85% of its limit at the slow corner, with the extracted wires, gets the
# smallest cell of its kind that carries the load within 85% of its own
# limit (a scan flop of size 2 has the same clock pin as size 1 and twice
# the limit).
set channel [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib r]
set ::liberty_text [read $channel]
close $channel

proc capacitance_limit {master} {
    if {[dict exists $::capacitance_limits $master]} {
        return [dict get $::capacitance_limits $master]
    }
    set start [string first "cell ($master)" $::liberty_text]
    set limit ""
    if {$start >= 0} {
        set end [string first "\n  cell (" $::liberty_text [expr {$start + 1}]]
        if {$end < 0} {
            set end end
        }
        if {![regexp {max_capacitance : ([0-9.]+)} [string range $::liberty_text $start $end] -> limit] &&
            ![regexp {default_max_capacitance : ([0-9.]+)} $::liberty_text -> limit]} {
            error "eco: no max_capacitance for $master"
        }
    }
    dict set ::capacitance_limits $master $limit
    return $limit
}
set ::capacitance_limits {}

set cap_share 0.85
set slow_scene [sta::find_scene slow]
set upsized 0
set heavy 0
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst   [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    set limit  [capacitance_limit $master]
    if {$limit eq ""} continue
    set load [expr {1e12 * [$sta_net capacitance $slow_scene max]}]
    if {$load <= $cap_share * $limit} continue
    incr heavy
    set stronger $master
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind drive]} {
        foreach candidate {2 4 8 16} {
            set cell ${kind}_$candidate
            if {$candidate <= $drive || [capacitance_limit $cell] eq ""} continue
            if {$cell in $::env(DONT_USE_CELLS)} continue
            set stronger $cell
            if {$load <= $cap_share * [capacitance_limit $cell]} break
        }
    }
    puts [format "eco: %s (%s) drives %.1f fF, limit %.0f fF%s" [$inst getName] $master \
        [expr {1000 * $load}] [expr {1000 * $limit}] \
        [expr {$stronger ne $master ? ", made $stronger" : ", not sized"}]]
    if {$stronger ne $master} {
        set cell [get_cells -of_objects [get_pins -of_objects $sta_net -filter "direction == output"]]
        if {[llength $cell] != 1} {
            error "eco: [llength $cell] drivers found on [get_full_name $sta_net]"
        }
        replace_cell $cell $stronger
        incr upsized
    }
}
puts "eco: $heavy nets above [expr {round(100 * $cap_share)}]% of their driver's capacitance limit, $upsized drivers made stronger"

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03

# Diodes that the buffering moved to new nets
antenna_record_start eco
foreach net [drop_unnamed_diodes] {
    dict set changed [$net getName] $net
}

detailed_placement
check_placement

# Nets of new, resized or moved instances lose their wires and are routed
# again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set changed [$net getName] $net
    }
}
puts "eco: [dict size $changed] nets changed"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
as_cover global_route -end_incremental

# The detailed router cannot read back the wires that it left at the
# macros' pins (DRT-1010, non-orthogonal wires on 7 nets of this top), so
# every signal wire is routed again along the updated guides.
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set route_arguments [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
detailed_route {*}$route_arguments

antenna_repair eco eco_route $route_arguments

# ============================================================================
# Slew and capacitance on the routed wires
# ============================================================================

# The routing above follows new guides, and some nets came out three times
# as long as before it: a register-bus output carried 170 fF here before the
# routing and 512 fF at sign-off, over its limit of 300 fF (run of
# 2026-12-24 with spare cells). The routed database is therefore extracted
# again in a session of its own, because an extraction in this session
# drops the router's minimum-area patches. A gate above 85% of its
# capacitance limit, or of a slew limit on its net, gets a stronger cell of
# its kind (a buffer in front of an SRAM pin gets sg13g2_buf_16). A flop or
# a tile output gets a buffer beside it instead, because a resized flop
# would move its clock wire, and the first such round moved the arrival of
# a table port register enough to miss hold at an SRAM by 12 ps. Hold
# misses at the fast corner are repaired in the same round. The other cells
# stay locked while the new ones are legalized, and only the touched signal
# nets are routed again. This repeats until nothing is over, three rounds
# at most.
set extract_script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db \$::env(ECO_ROUTED_DB)"
puts $channel "dict for {layer ohms} {$cut_resistance} {"
puts $channel "    \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
puts $channel "}"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
puts $channel "write_spef \$::env(ECO_ROUTED_SPEF)"
close $channel

proc violations {kind} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# A driver's next cell of its kind, or the strongest buffer for an SRAM pin
proc stronger_cell {master sram} {
    if {$sram && [regexp {^sg13g2_buf_[1248]$} $master]} {
        return sg13g2_buf_16
    }
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> kind drive]} {
        return ""
    }
    foreach candidate {2 4 8 16} {
        set cell ${kind}_$candidate
        if {$candidate <= $drive || [capacitance_limit $cell] eq ""} continue
        if {$cell in $::env(DONT_USE_CELLS)} continue
        return $cell
    }
    return ""
}

# Other pins are judged at 85% of the kit's slew limit, and SRAM inputs at
# the 75% of the strengthening above.
regexp {default_max_transition : ([0-9.]+)} $::liberty_text -> default_slew
set_max_transition [expr {$cap_share * $default_slew}] [current_design]

# A buffer between a driver pin and its net, beside the pin
proc buffer_after {iterm name} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $input
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $inst
}

# The routing above lengthened nets that the repair before it had timed on
# shorter wires: in release 1.1 the worst setup path of the top fell from
# +0.456 to +0.057 ns, on reg_clk from u_regs.access_address[2] through
# buffers of size 1 and 2 to a delay table's read data, and no later step
# repaired setup. The first routed round therefore repairs setup on the
# extracted routed wires, to the flow's setup margin (SETUP_SLACK_MARGIN),
# and reports the three worst paths before it (5_4_eco_routed_setup.rpt).
set setup_margin $::env(SETUP_SLACK_MARGIN)

# A buffer between a net and one of its load pins, beside the pin
proc buffer_before {iterm name} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    return $inst
}

for {set round 1} {$round <= 3} {incr round} {
    set routed_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
    set routed_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
    write_db $routed_db
    exec env ECO_ROUTED_DB=$routed_db ECO_ROUTED_SPEF=$routed_spef \
        openroad -no_init -exit -threads $::env(NUM_CORES) $extract_script \
        > $::env(LOG_DIR)/5_4_eco_extract_$round.log 2>@1
    read_spef -corner slow [scaled_spef $routed_spef slow 1.12]
    read_spef -corner fast [scaled_spef $routed_spef fast 0.88]

    # Driver pins over 85% of a limit, by net, with the reason
    set drivers {}
    foreach sta_net [get_nets *] {
        set net [sta::sta_to_db_net $sta_net]
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        set limit [capacitance_limit [[[$driver getInst] getMaster] getName]]
        if {$limit eq ""} continue
        set load [expr {1e12 * [$sta_net capacitance $slow_scene max]}]
        if {$load > $cap_share * $limit} {
            dict set drivers [$net getName] [list $driver [format "%.1f fF of %.0f fF" \
                [expr {1000 * $load}] [expr {1000 * $limit}]]]
        }
    }
    set slew_pins [violations slew]
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $sram_slew} {
                lappend slew_pins [get_full_name $pin]
            }
        }
    }
    foreach pin_name $slew_pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        dict set drivers [$net getName] [list $driver "slew at $pin_name" $pin_name]
    }
    set hold_slack [sta::worst_slack -min]
    set setup_slack [sta::worst_slack -max]
    puts [format "eco: routed round %d, %d drivers over a limit, worst setup slack %.3f ns, worst hold slack %.3f ns" \
        $round [dict size $drivers] $setup_slack $hold_slack]
    if {$round == 1} {
        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_4_eco_routed_setup.rpt
    }
    set setup_repair [expr {$round == 1 && $setup_slack < $setup_margin}]
    if {![dict size $drivers] && $hold_slack >= 0 && !$setup_repair} {
        break
    }

    as_cover global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set resized {}
    set buffered 0
    dict for {net_name entry} $drivers {
        lassign $entry driver reason load_pin
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set label  "[$inst getName]/[[$driver getMTerm] getName] ([$master getName]), $reason"
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
            lappend resized [buffer_after $driver eco_buffer_${round}_$buffered]
            incr buffered
            puts "eco: $label, buffered"
            continue
        }
        if {$inst in $resized} continue
        set sram 0
        foreach load [[$driver getNet] getITerms] {
            if {[string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
                set sram 1
            }
        }
        set cell [stronger_cell [$master getName] $sram]

        # The strongest buffer still leaves the SRAM pin over the limit, on a
        # wire of about 400 um (a table's A_DIN[38] in the first 1.3 run), so
        # a buffer goes beside the pin.
        if {$cell eq "" && $sram && $load_pin ne ""} {
            set load [sta::sta_to_db_pin [get_pins $load_pin]]
            lappend resized [buffer_before $load eco_pin_buffer_${round}_$buffered]
            incr buffered
            puts "eco: $label, buffered at the pin"
            continue
        }
        puts "eco: $label[expr {$cell ne "" ? ", made $cell" : ", not sized"}]"
        if {$cell ne ""} {
            replace_cell [get_cells [$inst getName]] $cell
            lappend resized $inst
        }
    }
    if {$setup_repair} {
        repair_timing -setup -setup_margin $setup_margin
        puts [format "eco: routed round %d, worst setup slack %.3f ns after its repair" $round [sta::worst_slack -max]]
        set hold_slack [sta::worst_slack -min]
    }
    if {$hold_slack < 0} {
        repair_timing -hold -hold_margin 0.03
    }

    # Only the new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized && [dict exists $before $name] &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set changed [$net getName] $net
        }
    }
    puts "eco: routed round $round, [llength $resized] cells resized or added, [dict size $changed] nets routed again"
    if {![dict size $changed]} {
        as_cover global_route -end_incremental
        puts "eco: routed round $round changed no net, so the routing stands"
        break
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    as_cover global_route -end_incremental
    detailed_route {*}$route_arguments
    antenna_repair eco eco_round_$round $route_arguments
}
# Diodes that the routed rounds' buffering moved to new nets
proc reroute {nets} {
    as_cover global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    as_cover global_route -end_incremental
    detailed_route {*}$::route_arguments
}

set dropped [drop_unnamed_diodes]
if {[llength $dropped]} {
    reroute $dropped
    antenna_repair eco eco_final $route_arguments
}
set left [antenna_violations $::env(REPORTS_DIR)/5_4_eco_antennas.log]
set channel [open $::env(RESULTS_DIR)/antenna_eco_nets.tsv a]
foreach net $left {
    puts $channel "eco_final\tleft\t$net"
}
close $channel
puts "eco: [llength $left] nets over the antenna ratio at the end"


# ============================================================================
# Fill and result
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
