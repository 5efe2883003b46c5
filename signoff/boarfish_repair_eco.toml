include = ["signoff/boarfish_base.toml", "signoff/crossings_1_4.toml"]
name = "boarfish-repair_eco"

# Release 1.4: the ring strobe after rst_n, the table index and the core
# soft reset repaired by a functional ECO on release 1.3's routed
# database. The netlist is the repaired RTL's, and the layout is the ECO's
# flow variant.
[decks]
extra_rules = false

[vars]
design = "eco/design_repair.json"
synth = "build/repair/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/repair_eco"
constraints = "build/repair/src/constraints"

# Release 1.3's routed design is the start. The ECO replaces the input
# logic of the table index, the ring strobe's input register, the core
# datapath reset synchronizer and the deframer's new count output, and
# adds 58 registers on the clock tree's leaves. Every cell that the ECO
# does not add stays in its place; the goals below count the cells added,
# removed and moved.
[frozen]
start = "build/flow/results/ihp-sg13g2/boarfish/clock_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_controller.u_update_engine.u_table_index.again*",
    "u_controller.u_update_engine.u_table_index.rewritten*",
    "u_controller.u_update_engine.u_table_index.owed*",
    "u_controller.u_update_engine.u_table_index.written*",
    "u_controller.u_update_engine.u_table_index.catch_*",
    "u_controller.u_update_engine.u_table_index.stepped*",
    "u_controller.u_update_engine.u_table_index.dividing*",
    "u_controller.u_update_engine.u_table_index.dividend*10*",
    "u_controller.u_update_engine.u_table_index.u_epoch_*",
    "u_controller.u_reset_control.u_soft_core.*",
    "u_controller.u_ring_node.frame_armed*",
    "u_controller.u_deframer.sequence_epoch*",
    "repair_clock_leaf_*",
]
reason = "the repaired units' 58 new registers (the table index's registered write and step, division flag, owed steps, lost-block count, extra dividend bit and count synchronizers, the core soft-reset synchronizer, the ring strobe's arming register and the deframer's Gray-coded count bits) are added as sinks, in groups by place on leaf buffers of their own (repair_clock_leaf_*) at the level of the existing leaves"

# Release 1.3's power, setup, hold and clock arrival goals.
[[goal]]
figure = "power_mw"
max = 53.7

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

[[goal]]
figure = "clock_arrival_core_clk_func_a_slow_1p08V_125C_ns"
max = 3.09

[[goal]]
figure = "clock_arrival_core_clk_func_b_slow_1p08V_125C_ns"
max = 3.11

# the change's own size, set before the sign-off run
# The development build of this stage added 697 cells (586 gates and 58
# registers of the repaired RTL's netlist, 13 clock leaf buffers and 40
# buffers of the timing repair) and removed 339, none resized or moved. The
# 1,510 nets rerouted are those whose pins changed and the neighbours that
# the router moved. The stage repeats exactly at its fixed thread count.
[[goal]]
figure = "cells_added"
max = 697

[[goal]]
figure = "cells_removed"
max = 339

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1510
