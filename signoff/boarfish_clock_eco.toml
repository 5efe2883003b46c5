include = ["signoff/boarfish_base.toml", "signoff/crossings_1_1.toml"]
name = "boarfish-clock_eco"

# Release 1.3: the core clock tree's top two buffers replaced by an
# inverter pair on release 1.2's routed database, with release 1.1's
# function. The netlist is release 1.1's, and the layout is the clock
# ECO's flow variant.
[decks]
extra_rules = false

[vars]
design = "eco/design.json"
synth = "build/eco/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/clock_eco"
constraints = "build/eco/src/constraints"

# Release 1.2's routed design is the start. The clock tree is what this
# release changes, so clock_tree is not kept; the two changed tree cells
# are excepted from placement, and logic allows their inverter pair.
[frozen]
start = "build/flow/results/ihp-sg13g2/boarfish/power_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["clkbuf_0__01829_", "clkbuf_2_0__f__01829_"]
reason = "the core clock's root buffer (clkbuf_0__01829_, sg13g2_buf_16) and the level 1 buffer below it (clkbuf_2_0__f__01829_, sg13g2_buf_8) become an sg13g2_inv_8 and an sg13g2_inv_16 under the same names, nets and loads; the wider inverter needs new sites, so both are legalized with every other cell locked"

# the change's own size, set before the sign-off run
# Two cells change master and move to legal sites, and none is added or
# removed. Three nets change pins; the incremental global route left
# overflow around the die centre's trunk wires and rerouted the nets
# around it, 110 in all in the development build of this stage, which
# repeats exactly at its fixed thread count.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 110

# Power on the workload, release 1.2's goal.
[[goal]]
figure = "power_mw"
max = 53.7

# Release 1.2's setup goal at the slow corner, and hold at the fast corner
# with the margin that release 1.2 had.
[[goal]]
figure = "setup_slack_func_a_slow_1p08V_125C_ns"
min = 0.30

[[goal]]
figure = "setup_slack_func_b_slow_1p08V_125C_ns"
min = 0.30

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.30

[[goal]]
figure = "hold_slack_func_a_fast_1p32V_m40C_ns"
min = 0.08

[[goal]]
figure = "hold_slack_func_b_fast_1p32V_m40C_ns"
min = 0.08

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.08

# The sign-off's own core clock arrival at the slow corner, release 1.2's
# (3.193 ns in func_a, 3.210 ns in func_b) less 0.10 ns: the trunk
# change moves every core sink, and the project's clock report judges the
# latest sink against the specification.
[[goal]]
figure = "clock_arrival_core_clk_func_a_slow_1p08V_125C_ns"
max = 3.09

[[goal]]
figure = "clock_arrival_core_clk_func_b_slow_1p08V_125C_ns"
max = 3.11
