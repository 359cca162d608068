# ============================================================================
# func.sdc   Functional mode constraints of bf_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period 7.1428

create_clock -name clk -period $clk_period [get_ports clk]

# The register clock is divided from the core clock's source with rising
# edges aligned. Its period is derived from the same variable, since a
# rounded value makes the timer pair the wrong edges between the two clocks.
create_clock -name reg_clk -period [expr {2 * $clk_period}] [get_ports reg_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Test mode and scan shift are off in this mode, so the reset synchronizers
# and clock gates work and every flop takes its functional input. The flow
# leaves both free (FLOW_SCAN_FREE), so that their nets are buffered and
# the shift paths get hold repair. Held by case analysis, the test_mode net
# got no buffer and reached all four tiles with a slew of 6.4 ns.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# ADC streams and sample valid, north
set_input_delay {*}$core_outside -max 2.9 [get_ports {adc_data* adc_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_data* adc_valid}]

# Line start, south
set_input_delay {*}$core_outside -max 3.9 [get_ports tx_line_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_line_start]

# Output stream, south
set_output_delay {*}$core_outside -max 3.6 [get_ports out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports out_*]

# Register bus, east
set axi_inputs  [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                             s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid
                             s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_input_delay {*}$register_outside -max 6.4 $axi_inputs
set_input_delay {*}$register_outside -min 0.0 $axi_inputs
set_output_delay {*}$register_outside -max 6.4 $axi_outputs
set_output_delay {*}$register_outside -min 0.0 $axi_outputs

# Scan chains, west. They do not move in this mode, and the tile chains
# reach the pins through the tiles' own scan ports. Half a period is left
# to the tester's side.
set test_share [expr {0.5 * $clk_period}]
set core_scan_in  [get_ports {test_mode scan_en}]
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in  [get_ports {scan_in[21]}]
set register_scan_out [get_ports {scan_out[21]}]
set_input_delay {*}$core_outside -max $test_share $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $test_share $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# With scan_en free in the flow, its 1,900 loads took the worst setup
# paths of placement and repair at half a period. Neither it nor test_mode
# switches in this mode (sign-off holds both) and scan_en has 40 ns in
# shift, so the flow gives them the whole period.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
}

# The last chain runs on reg_clk.
set_input_delay {*}$register_outside -max $test_share $register_scan_in
set_input_delay {*}$register_outside -min 0.0 $register_scan_in
set_output_delay {*}$register_outside -max $test_share $register_scan_out
set_output_delay {*}$register_outside -min 0.0 $register_scan_out

# Resets, southwest. Each reset pin is asynchronous and is sampled only by
# the first stage of its own synchronizer, so it gets a bound on its wire in
# place of a budget and no hold check.
set_input_delay {*}$core_outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside -max 0.0 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
