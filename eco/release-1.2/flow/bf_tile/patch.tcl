# ============================================================================
# patch.tcl   Symmetric saturation on the spare cells of the tile
# ============================================================================

# Each word of the output register (Q in sum_iq[15:0], I in sum_iq[31:16])
# gets bit 0 set when the saturated word is 0x8000, so that it becomes
# 0x8001 (-32767). The old D nets of the word are the inputs, and only the
# bit-0 flop moves to a new net:
#   d0 = D0 | (D15 & !(D1 | D2 | ... | D14))
# z1-z7 are NOR of pairs of D1-D14, y1-y4 NAND of pairs of those with D15
# last, o1-o2 OR of the NANDs (a multiplexer with A1 high), and d0 is an
# OAI21 of o1, o2 and the inverted D0. A spare with an input to spare turns
# into a two-input gate: an A21OI with A2 high is a NOR, an O21AI with B1
# high is a NOR. The I word takes five cells of cluster 02, since the
# outputs of four cells in clusters 14 and 15 lie under wires of other nets.

# Cell of each step: name, cluster, spare, pins in order. A source that is
# a number is that bit's old D net, "high" is the cluster's high tie.
set ::patch_words {
    q 0 {
        z1  12 nor2_1_0   {A 1 B 2}
        z2  12 nor2_1_1   {A 3 B 4}
        z3  12 a21oi_1_0  {A1 5 A2 high B1 6}
        z4  13 nor2_1_0   {A 7 B 8}
        z5  13 nor2_1_1   {A 9 B 10}
        z6  13 a21oi_1_0  {A1 11 A2 high B1 12}
        z7  13 o21ai_1_0  {A1 13 A2 14 B1 high}
        y1  12 nand2_1_0  {A z1 B z2}
        y2  12 nand2_1_1  {A z3 B z4}
        y3  13 nand2_1_0  {A z5 B z6}
        y4  13 nand2_1_1  {A z7 B 15}
        o1  12 mux2_1_0   {S y1 A0 y2 A1 high}
        o2  13 mux2_1_0   {S y3 A0 y4 A1 high}
        d0n 12 inv_1_0    {A 0}
        d0  12 o21ai_1_0  {A1 o1 A2 o2 B1 d0n}
    }
    i 16 {
        z1  14 nor2_1_0   {A 1 B 2}
        z2  14 nor2_1_1   {A 3 B 4}
        z3  14 a21oi_1_0  {A1 5 A2 high B1 6}
        z4  15 nor2_1_0   {A 7 B 8}
        z5  15 nor2_1_1   {A 9 B 10}
        z6  15 a21oi_1_0  {A1 11 A2 high B1 12}
        z7  02 nor2_1_0   {A 13 B 14}
        y1  02 nand2_1_0  {A z1 B z2}
        y2  14 nand2_1_1  {A z3 B z4}
        y3  02 nand2_1_1  {A z5 B z6}
        y4  15 nand2_1_1  {A z7 B 15}
        o1  14 mux2_1_0   {S y1 A0 y2 A1 high}
        o2  02 mux2_1_0   {S y3 A0 y4 A1 high}
        d0n 14 inv_1_0    {A 0}
        d0  14 o21ai_1_0  {A1 o1 A2 o2 B1 d0n}
    }
}

# ============================================================================
# Database
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $::env(ECO_START)
set block [ord::get_db_block]

proc cluster_net {cluster level} {
    return [[ord::get_db_block] findNet [format "spare_%02d_%s" $cluster $level]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "patch: [$inst getName] has no output"
}

# ============================================================================
# Patch
# ============================================================================

set changed {}
set used {}
foreach {word base cells} $::patch_words {
    set flops {}
    set data {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set name [format {u_subarray.sum_iq\[%d\]$_DFF_P_} [expr {$base + $bit}]]
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "patch: no flop $name"
        }
        dict set flops $bit $flop
        dict set data $bit [[$flop findITerm D] getNet]
    }

    set nets {}
    foreach {name cluster cell pins} $cells {
        set cluster [scan $cluster %d]
        set inst [$block findInst [format "spare_%02d_%s" $cluster $cell]]
        if {$inst eq "NULL"} {
            error "patch: no spare $cell in cluster $cluster"
        }
        lappend used [list [$inst getName] eco_${word}_$name]

        set output [odb::dbNet_create $block eco_${word}_$name]
        dict set nets $name $output
        set driver [output_iterm $inst]
        if {[$driver getNet] ne "NULL"} {
            error "patch: [$inst getName] already drives [[$driver getNet] getName]"
        }
        $driver connect $output
        dict set changed [$output getName] 1

        foreach {pin source} $pins {
            if {$source eq "high"} {
                set net [cluster_net $cluster high]
            } elseif {[string is integer -strict $source]} {
                set net [dict get $data $source]
            } else {
                set net [dict get $nets $source]
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old eq $net} continue
            if {$old ne "NULL"} {
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set changed [$net getName] 1
        }
    }

    set d0 [[dict get $flops 0] findITerm D]
    dict set changed [[$d0 getNet] getName] 1
    $d0 disconnect
    $d0 connect [dict get $nets d0]
}

# ============================================================================
# Wires of the changed nets
# ============================================================================

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
set out [open $::env(ECO_USED) w]
foreach pair $used {
    puts $out [join $pair " "]
}
close $out
puts "patch: [llength $used] spares used, [dict size $changed] nets changed"
write_def $::env(ECO_PATCHED)
