kind = "block"
kit = "asap7"
cells = 52000                  # twice the estimate of 26,000 cells a tile

[limits]
ir_drop_pct = 0.5              # the tile's share of 3% at 1.25 times full load (2.4% at full load), the top has 1.9

[routing]
top_layer = "M5"               # tiles route on M1 to M5, the top crosses them on M6 and M7
top_supply_layer = "M5"

[[timing.clock]]               # core clock, 850 MHz at SS
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # scan shift at 100 MHz, every clock gate enabled
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]                       # the outline that 52% starting utilization gives at 112 registers (113.13 x 45.09 um), held from RTL freeze
figure = "die_area_um2"
max = 5150.0
