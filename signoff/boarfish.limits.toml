# Boarfish-LLRF, the whole chip with its pad ring, as the specification fixes it
kind = "block"
kit = "ihp-sg13g2"
cells = 150000                 # ceiling: twice the estimate of 75,000 placed cells at 16 lanes

[limits]
ir_drop_pct = 3                # static drop on each supply net

# Metal1 to Metal5 carry signals and TopMetal1 and TopMetal2 carry power
# only. The signal pads' bond pads are drawn in TopMetal2 and count as ports,
# so the signal layer rule is held on the routed wires by the project's own
# check rather than by a top layer here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true                 # the chip is filled

# clocks: setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = ["ref_a"]
modes = ["func_a", "func_b", "shift"]
period_ns = 7.692              # 130 MHz
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = ["ref_b"]
modes = ["func_a", "func_b", "shift"]
period_ns = 8.518              # 117.4 MHz
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_a"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]
optional = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func_b"]
period_ns = 8.518
uncertainty_ns = [0.05, 0.256]
optional = true

[[timing.clock]]
name = ["rx_clk", "tx_div", "tx_clk"]
modes = ["func_a"]
period_ns = 15.385             # 65 MHz, half the core clock
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = ["rx_clk", "tx_div", "tx_clk"]
modes = ["func_b"]
period_ns = 17.036             # 58.7 MHz, half the core clock
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func_a", "func_b", "shift"]
period_ns = 100.0              # 10 MHz
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["scan_clk", "core_clk"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz, shift only
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = ["tx_div", "tx_clk"]
modes = ["shift"]
period_ns = 80.0               # the divider runs from scan_clk in shift
uncertainty_ns = [0.05, 2.4]
optional = true

# ports, against the pin edge of their clock
[[timing.port]]
name = ["rx_*"]
modes = ["func_a", "func_b"]
input_ns = [1.0, 7.0]          # from rx_clk

[[timing.port]]
name = ["tx_*"]
modes = ["func_a", "func_b"]
output_ns = [-1.5, 6.0]        # against the forwarded tx_clk
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 45.0]         # set by the board chain
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # tester timing against scan_clk
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0              # 10 pF board load on every output

# targets
[[goal]]
figure = "die_area_um2"
max = 6682225.0                # 2,585 um square: 66% utilization at RTL freeze, under 7 mm2

[[goal]]
figure = "macro_area_um2"
min = 1538000.0                # eight 256x64, four 512x64 and two two-port 256x32 SRAMs

[[goal]]
figure = "bench_update_cycles"
max = 252                      # one update in 252 core cycles at 16 lanes

[[goal]]
figure = "drive_latency_over_interval"
value = "bench_latency_cycles - bench_update_cycles"
max = 16                       # first drive word within the update interval plus 16 core cycles
