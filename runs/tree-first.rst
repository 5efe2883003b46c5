First clock tree
================

Run 7 built the tree and repaired setup and hold after reading the
constraints again with propagated clocks. Core paths met; the misses were on
scan data pins::

    Startpoint: scan_lockup_2_2 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_controller.u_ring_node.in_shift[40]$_DFF_P_ (... clocked by ring_clk)
    -3.66   slack (VIOLATED)

Where a chain passes from one domain to the next, the lockup latch and the
next register are clocked apart, and with scan_en held at 0 nothing travels
that path. The early sign-off run also listed these four crossings and the
scan outputs as unbounded. Both now carry a bound of one core period with no
hold check in the functional modes.

The tree itself is far from the plan. The builder made a tree on every net
between the reference pad and the core root (pad, conditioning stage, switch,
scan multiplexer), and balanced the gated lane branches against the rest only
coarsely::

    [INFO CTS-0901]  Latency 559.6 - 4301.1 ps, skew 3741.4 ps

Insertion and skew against the 3.5 ns and 0.6 ns limits are open; shift-mode
hold (-3.8 ns after the tree) follows from that skew, since the flow repairs
hold in func_a only.
