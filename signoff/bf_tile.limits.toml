# Limits of the tile bf_tile, from the Morondava-BF requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the estimate of 15,000 cells per tile

[limits]
ir_drop_pct = 1.5              # the tile's share of 3% static drop per rail

[routing]
top_layer = "Metal4"           # tiles route on Metal1 to Metal4
top_supply_layer = "Metal5"    # tile grid on Metal5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428             # core clock, 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.21]

# Outline at RTL freeze: 579.36 x 646.38 um, 58% start utilization

[[goal]]
figure = "die_area_um2"
max = 374487
