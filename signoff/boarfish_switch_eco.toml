include = ["signoff/boarfish_base.toml", "signoff/crossings_1_1.toml"]
name = "boarfish-switch_eco"

# Release 1.1: the clock switch's request logic replaced by a functional
# ECO on the routed database of release 1.0. The netlist is the patched
# RTL's, and the layout is the ECO's flow variant.
[decks]
extra_rules = false

[vars]
design = "eco/design.json"
synth = "build/eco/synth/boarfish.v"
layout = "build/flow/results/ihp-sg13g2/boarfish/switch_eco"
constraints = "build/eco/src/constraints"

# Release 1.0's routed design is the start. The ECO removes the old
# request logic (two synchronizers of two registers each, the two request
# gates and two hold buffers on the synchronizers) and adds six hand-over
# registers with their gates. The new registers hang on the clock tree
# leaves that the old synchronizer registers used.
[frozen]
start = "build/flow/results/ihp-sg13g2/boarfish/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # old request logic, removed
    "u_controller.u_clock_switch.u_sync_a.stage_1$_DFF_PN0_",
    "u_controller.u_clock_switch.u_sync_a.stage_2$_DFF_PN0_",
    "u_controller.u_clock_switch.u_sync_b.stage_1$_DFF_PN0_",
    "u_controller.u_clock_switch.u_sync_b.stage_2$_DFF_PN0_",
    "_42769_",
    "_42770_",
    "hold22832",
    "hold22833",
    # hand-over registers, added to the reference clock leaves
    "u_controller.u_clock_switch.sample_a$_DFF_PN0_",
    "u_controller.u_clock_switch.confirm_a$_DFF_PN0_",
    "u_controller.u_clock_switch.settle_a$_DFF_PN0_",
    "u_controller.u_clock_switch.sample_b$_DFF_PN0_",
    "u_controller.u_clock_switch.confirm_b$_DFF_PN0_",
    "u_controller.u_clock_switch.settle_b$_DFF_PN0_",
]
reason = "the clock switch's request logic is replaced: release 1.0's synchronizer registers (u_sync_a, u_sync_b), its two request gates (_42769_, _42770_) and the two hold buffers between the synchronizer stages (hold22832, hold22833) are removed, and the six hand-over registers of release 1.1 are added on the same reference clock leaves"

# the change's own size, set before the sign-off run
# 17 cells are added (six registers and eleven gates of the patched RTL's
# netlist) and 8 removed, none resized or moved. 24 nets change pins. The
# router clears the violations of its first pass by rerouting neighbouring
# nets in small windows, so up to three neighbours are allowed for each net
# of the change.
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96
