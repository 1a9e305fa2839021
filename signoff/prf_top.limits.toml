kind = "block"
kit = "asap7"
cells = 18000                  # twice the estimate of 9,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.9              # the top's share of 3% at 1.25 times full load (2.4% at full load), the tile has 0.5

[routing]
top_layer = "M7"               # M8 and M9 carry only the grid
top_supply_layer = "M9"

[[timing.clock]]               # core clock, 850 MHz at SS
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # fabric clock, 400 MHz, asynchronous to clk
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # scan shift at 100 MHz on every clock, every clock gate enabled
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]                # issue: read and destination register numbers, and the core reset
name = ["iss_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]                # results, valid-qualified, from execute and writeback
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]                # operands to the execution cluster
name = ["opd_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]                # AHB-Lite slave and the fabric reset
name = ["ahb_*", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]                # scan ports, and every port in shift, at 40% of the shift period
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                # every input, clocks included, and every output
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]                       # eight operands every cycle in the full-load workload
figure = "bench_operands_per_cycle"
min = 8.0

[[goal]]                       # four writes every cycle in the full-load workload
figure = "bench_writes_per_cycle"
min = 4.0

[[goal]]                       # the column of eight tiles, 5 um channels, the control region and the port-buffer strips (127.386 x 424.71 um), held from RTL freeze
figure = "die_area_um2"
max = 54650.0
