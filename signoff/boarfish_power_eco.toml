include = ["signoff/boarfish_base.toml", "signoff/crossings_1_1.toml"]
name = "boarfish-power_eco"

# Release 1.2: power recovery on release 1.1's routed database, with
# release 1.1's function. The netlist is release 1.1's, and the layout is
# the power ECO's flow variant.
[decks]
extra_rules = false

[vars]
design = "eco/design.json"
synth = "build/eco/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/power_eco"
constraints = "build/eco/src/constraints"

# Release 1.1's routed design is the start. The ECO resizes the core
# clock's leaf buffers in place and adds, removes or moves no cell.
[frozen]
start = "build/flow/results/ihp-sg13g2/boarfish/switch_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["clkbuf_leaf_*"]
reason = "the core clock's leaf buffers (clkbuf_leaf_*) on early branches are resized in place from sg13g2_buf_8 to sg13g2_buf_2 or sg13g2_buf_4, with their places, nets and sinks unchanged; the cells_resized goal bounds how many"

# the change's own size, set before the sign-off run
# 661 of the 684 core clock leaves are resized, and 756 nets change pins
# (each leaf's own net and the parent nets that they hang on). As for the
# switch ECO, up to three neighbouring nets are allowed for each net of the
# change, which the router reroutes to clear the violations of its first
# pass.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 661

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3024

# Power on the workload, 8% below release 1.1's 58.36 mW.
[[goal]]
figure = "power_mw"
max = 53.7

# The recovery leaves setup margin for the fill coupling estimate and the
# record band.
[[goal]]
figure = "setup_slack_func_a_slow_1p08V_125C_ns"
min = 0.30

[[goal]]
figure = "setup_slack_func_b_slow_1p08V_125C_ns"
min = 0.30

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.30
