# ============================================================================
# handoff_timing.tcl   Timing of one level from its hand-off files
# ============================================================================

set block $::env(HANDOFF_BLOCK)
set views $::env(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}

# The netlist with every cell is read, since the SPEF also loads the antenna
# diodes. Fill, tap and diode cells have no supply pins in Liberty, which
# the reader reports for each instance.
suppress_message STA 201
read_verilog $views/${block}_pg.v
link_design $block
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read again, because an SDC that measured clock arrivals leaves reduced
# net models that a later set_load does not reach.
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_CONSTRAINTS)
foreach {side check} {max setup min hold} {
    puts [format "SLACK %s %.6f" $check [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(HANDOFF_REPORTS)/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(HANDOFF_REPORTS)/hold.rpt
