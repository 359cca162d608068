# ============================================================================
# scan_shift.tcl   Netlist and chain view for the scan shift
# ============================================================================

set directory $::env(SCAN_DIR)
set cut       [expr {[info exists ::env(SCAN_CUT)] ? $::env(SCAN_CUT) : ""}]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]

proc fail {text} {
    puts "FAIL scan view: $text"
    exit 1
}

# ============================================================================
# Chain list
# ============================================================================

# The list is read as the tester would read it. Its positions must run from
# 1 to the chain's length without a gap, so that the simulation is the only
# judge of the length itself.
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    incr ports
}

array set length {}
array set inverted {}
array set flops {}
set chain -1
set handle [open $::env(SCAN_LIST)]
set number 0
foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[catch {llength $line}]} {
        fail "line $number of the list cannot be read: $line"
    }
    switch -- [lindex $line 0] {
        chain {
            if {[info exists next] && $next != $length($chain) + 1} {
                fail "chain $chain ends at position [expr {$next - 1}] of $length($chain)"
            }
            lassign $line - listed in out size parity
            if {$listed != $chain + 1 || $in ne "scan_in\[$listed\]" || $out ne "scan_out\[$listed\]"} {
                fail "line $number: chain $listed out of order"
            }
            set chain $listed
            set length($chain)   $size
            set inverted($chain) $parity
            set flops($chain)    {}
            set next 1
        }
        flop {
            lassign $line - position - - - name
            if {$chain < 0 || $position != $next} {
                fail "line $number: position $position where $next was due"
            }
            lappend flops($chain) [list $position $name]
            incr next
        }
        segment {
            lassign $line - first last size
            if {$chain < 0 || $first != $next || $last - $first + 1 != $size} {
                fail "line $number: segment $first to $last of $size flops where $next was due"
            }
            set next [expr {$last + 1}]
        }
        default {
            fail "line $number of the list cannot be read: $line"
        }
    }
}
close $handle
if {$chain < 0} {
    fail "the list holds no chain"
}
if {$next != $length($chain) + 1} {
    fail "chain $chain ends at position [expr {$next - 1}] of $length($chain)"
}
if {$chain + 1 != $ports} {
    fail "the list holds [expr {$chain + 1}] chains and $level has $ports scan inputs"
}
set chains $ports

# ============================================================================
# Testbench view
# ============================================================================

# Icarus has no unpacked array parameters, so the list's figures are
# functions.
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths $length($chain)
    lappend inversions $inverted($chain)
}

set view [open $directory/chains.svh w]
puts $view "localparam int CHAINS  = $chains;"
puts $view "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $view ""
foreach {function values} [list listed_length $lengths listed_inverted $inversions] {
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

# Clocks get the shift clock, resets and test_mode are held at 1, and every
# other input is left unknown to show that shift depends on none of them.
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
puts "Scan view of $level: $chains chains"

# ============================================================================
# Cut chain
# ============================================================================

# The scan input of the listed flop nearest the chain's middle moves to a
# tie-high net.
if {$cut ne ""} {
    if {![info exists length($cut)]} {
        fail "no chain $cut to cut"
    }
    if {![llength $flops($cut)]} {
        fail "chain $cut has no flop of its own to cut"
    }
    set middle [expr {($length($cut) + 1) / 2}]
    set best ""
    foreach entry $flops($cut) {
        lassign $entry position name
        if {$best eq "" || abs($position - $middle) < abs([lindex $best 0] - $middle)} {
            set best $entry
        }
    }
    set name [lindex $best 1]
    set victim "NULL"
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            set victim $inst
            break
        }
    }
    if {$victim eq "NULL" || [$victim findITerm SCD] eq "NULL"} {
        fail "$name of chain $cut is not a scan flop of $level"
    }
    set high ""
    foreach inst [$block getInsts] {
        # The spares' ties are dont_touch and take no new pin.
        if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![$inst isDoNotTouch]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set high [$iterm getNet]
                }
            }
            break
        }
    }
    if {$high eq "" || $high eq "NULL"} {
        fail "no tie-high net to cut chain $cut with"
    }
    set scd [$victim findITerm SCD]
    $scd disconnect
    $scd connect $high
    write_verilog $directory/${level}_cut$cut.v
    puts "Chain $cut cut at position [lindex $best 0], $name"
}
