# ============================================================================
# shift.sdc   Scan shift mode constraints of bf_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift holds the clock gates open and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top's share of a port path is the same 1.43 ns as in the functional
# mode, since its registers and wires do not change with the period.
set top_share 1.4286

# Feed word and reset, south
set feed_inputs [get_ports {rst_n feed_*}]
set_input_delay {*}$outside -max $top_share $feed_inputs
set_input_delay {*}$outside -min 0.0 $feed_inputs

# Buffer read data, north
set_input_delay {*}$outside -max $top_share [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# Buffer read address, north
set_output_delay {*}$outside -max $top_share [get_ports {rd_en_* rd_addr_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_en_* rd_addr_*}]

# Subarray sums, south
set_output_delay {*}$outside -max $top_share [get_ports sum_*]
set_output_delay {*}$outside -min 0.0 [get_ports sum_*]

# Scan chains, west
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
