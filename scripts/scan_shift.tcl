# ============================================================================
# scan_shift.tcl   Scan chains traced in a placed database
# ============================================================================

# Run by openroad with SCAN_DB, SCAN_DIR (the output folder), optional
# SCAN_CUT (a chain number) and optional SCAN_SEGMENTS (chain files of
# hardened blocks inside this level). Writes the netlist, the chains and the
# testbench's view of the ports, and with SCAN_CUT a second netlist whose cut
# chain has one scan input tied high.

set directory $::env(SCAN_DIR)
set cut       [expr {[info exists ::env(SCAN_CUT)] ? $::env(SCAN_CUT) : ""}]
set segments  [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : ""}]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]

proc fail {text} {
    puts "FAIL scan trace: $text"
    exit 1
}

# ============================================================================
# Hardened blocks
# ============================================================================

# A block's chain file lists "chain length inverted" per line. Its chain k
# counts as one segment of that length from scan_in[k] to scan_out[k].
array set segment_length {}
array set segment_inverted {}
foreach file $segments {
    set master [file rootname [file tail $file]]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] < 3 || [string match #* $line]} continue
        lassign $line chain length inverted
        set segment_length($master,$chain) $length
        set segment_inverted($master,$chain) $inverted
    }
    close $handle
}

# ============================================================================
# Trace
# ============================================================================

# Cells that pass a scan signal on unchanged or inverted
proc passing {master} {
    set name [$master getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        return 0
    }
    if {[regexp {^sg13g2_inv_} $name]} {
        return 1
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Scan inputs, block segments and scan outputs that a net reaches through buffers
# and inverters, each as {kind object parity}
proc successors {net parity} {
    global segment_length
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst $parity]
        } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> chain] \
                      && [info exists segment_length([$master getName],$chain)]} {
            lappend found [list segment [list $inst $chain] $parity]
        } elseif {[set inverting [passing $master]] ne ""} {
            set output [output_iterm $inst]
            if {$output ne "NULL"} {
                lappend found {*}[successors [$output getNet] [expr {$parity ^ $inverting}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    return $found
}

proc flop_output {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        return [list $net [expr {[[$iterm getMTerm] getName] eq "Q_N"}]]
    }
    return [list NULL 0]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    fail "$level has no scan_in ports"
}

set chain_file [open $directory/$level.chains w]
puts $chain_file "# chain length inverted first middle last"
array set middle {}

for {set chain 0} {$chain < $chains} {incr chain} {
    set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity   0
    set length   0
    set members  {}
    set visited  [dict create]
    while 1 {
        set next [successors $net $parity]
        if {[llength $next] == 0} {
            fail "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
        }
        if {[llength $next] != 1} {
            set names {}
            foreach entry $next {
                lappend names "[lindex $entry 0] [lindex $entry 1]"
            }
            fail "chain $chain after $length flops reaches [llength $next] scan inputs or ports: $names"
        }
        lassign [lindex $next 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $object"
            }
            break
        }
        if {$kind eq "segment"} {
            lassign $object inst index
            set master [[$inst getMaster] getName]
            incr length $segment_length($master,$index)
            set parity [expr {$parity ^ $segment_inverted($master,$index)}]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            lappend members "[$inst getName]/scan_in\[$index\]"
            continue
        }
        if {[dict exists $visited [$object getName]]} {
            fail "chain $chain loops at [$object getName]"
        }
        dict set visited [$object getName] 1
        lappend members [$object getName]
        incr length
        lassign [flop_output $object] net inverting
        set parity [expr {$parity ^ $inverting}]
    }
    if {$length == 0} {
        fail "chain $chain holds no flops"
    }
    set middle($chain) [lindex $members [expr {[llength $members] / 2}]]
    puts $chain_file [format "%-3d %6d %d %s %s %s" $chain $length $parity \
        [lindex $members 0] $middle($chain) [lindex $members end]]
    puts "Chain $chain: $length flops"
}
close $chain_file

# ============================================================================
# Testbench view
# ============================================================================

# Clocks get the shift clock, resets and test_mode are held at 1, and every
# other input is left unknown to show that shift depends on none of them.
set lengths {}
set inversions {}
set handle [open $directory/$level.chains]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] < 3 || [string match #* $line]} continue
    lappend lengths [lindex $line 1]
    lappend inversions [lindex $line 2]
}
close $handle

# Icarus has no unpacked array parameters, so the lengths are functions.
set view [open $directory/chains.svh w]
puts $view "localparam int CHAINS  = $chains;"
puts $view "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $view ""
foreach {function values} [list chain_length $lengths chain_inverted $inversions] {
    puts $view "function automatic int $function (int chain);"
    puts $view "  case (chain)"
    set index 0
    foreach value $values {
        puts $view [format "    %-4s return %d;" $index: $value]
        incr index
    }
    puts $view "    default: return -1;"
    puts $view "  endcase"
    puts $view "endfunction"
    puts $view ""
}
close $view

set view [open $directory/instance.svh w]
puts $view "$level dut ("
set connections {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        set name $bus
    }
    if {[info exists seen($name)]} continue
    set seen($name) 1
    switch -regexp -- $name {
        {^(clk|reg_clk)$}                 {set signal shift_clock}
        {^(rst_n|reg_rst_n|test_mode)$}   {set signal "1'b1"}
        {^scan_en$}                        {set signal scan_enable}
        {^scan_in$}                        {set signal scan_input}
        {^scan_out$}                       {set signal scan_output}
        default {
            if {[$bterm getIoType] eq "INPUT"} {
                set signal "'x"
            } else {
                set signal ""
            }
        }
    }
    lappend connections "  .$name ($signal)"
}
puts $view "[join $connections ",\n"]\n);"
close $view

write_verilog $directory/$level.v

# ============================================================================
# Cut chain
# ============================================================================

# The scan input of the chain's middle flop moves to a tie-high net.
if {$cut ne ""} {
    if {![info exists middle($cut)]} {
        fail "no chain $cut to cut"
    }
    set victim [$block findInst $middle($cut)]
    if {$victim eq "NULL" || [$victim findITerm SCD] eq "NULL"} {
        fail "the middle of chain $cut is not a flop"
    }
    set high ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
            set high [[output_iterm $inst] getNet]
            break
        }
    }
    if {$high eq ""} {
        fail "no tie-high cell to cut chain $cut with"
    }
    set scd [$victim findITerm SCD]
    $scd disconnect
    $scd connect $high
    write_verilog $directory/${level}_cut$cut.v
    puts "Chain $cut cut at $middle($cut)"
}
