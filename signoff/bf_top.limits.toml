# Limits of the top bf_top, from the Morondava-BF requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the estimate of 13,000 cells at the top

[limits]
ir_drop_pct = 1.5              # the top's share of 3% static drop per rail

[routing]
top_layer = "Metal5"           # the top routes on Metal1 to Metal5
top_supply_layer = "TopMetal1" # top grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428             # core clock, 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 14.2856            # register clock, 70 MHz, twice the core period
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.21]

# Port budgets in the functional mode

[[timing.port]]
name = "adc_*"                 # ADC streams and sample valid, north
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tx_line_start"         # transmit sequencer, south
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"                 # output stream to the cable drivers, south
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"               # AXI4-Lite register bus on reg_clk, east
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: one subarray sum every 2 cycles

[[goal]]
figure = "bench_cycles_per_sum"
max = 2.0

# Outline at RTL freeze: 2,500 x 1,250 um, from tiles at 58% start
# utilization, channels of at most 40 um and the 2:1 rule

[[goal]]
figure = "die_area_um2"
max = 3125000
