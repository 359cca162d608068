# ============================================================================
# place.tcl   Scan chains, SRAM ties and spares after global placement
# ============================================================================

source $::project_root/flow/lib/top_stitch.tcl

# Tie cells of the SRAMs' BIST and unused pins
# The placer put them beside the macros, so that every tie went round a
# macro to reach its pin, which took most of the global-route overflow.
# They move straight out from their pins: the sample buffers' just past
# the 10 um keep-out, the delay tables' to the second row under the tiles.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile_bottom [[[$block findInst u_tile0] getBBox] yMin]
set moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set tie_y [expr {round($tile_bottom - 7.56 * $dbu)}]
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
        if {[$inst getOrient] eq "MX"} {
            set tie_y [expr {round([$box yMax] + 12.0 * $dbu)}]
        } else {
            set tie_y [expr {round([$box yMin] - 12.0 * $dbu)}]
        }
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set tie [$driver getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        $tie setLocation $x $tie_y
        incr moved
    }
}
puts "place: $moved tie cells of the SRAMs moved out from their pins"

# Spare clusters on a grid of the free rows, and closer together beside the
# register block, the sequencer, the feeders and the collector. The register
# block's spare flops take reg_clk, all others clk.
insert_spares 8 4 60 clk {
    {u_regs.*}            2  reg_clk
    {u_sequencer.*}       2  clk
    {g_lane*.u_feeder.*}  2  clk
    {u_collector.*}       2  clk
}
