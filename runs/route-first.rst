First route
===========

Run 8 (commit 841389f) took the 16-lane chip from the synthesized netlist
through detailed routing in about ten minutes on eight threads.

========================= =========== =========== ===========
figure                    func_a      func_b      shift
========================= =========== =========== ===========
setup, placement (ideal)  -3.648      -2.871      +3.162
setup, after the tree     +0.664      +1.465      +3.419
hold, after the tree      +0.147      +0.147      -3.774
setup, routed             +0.433      +1.234      +2.377
hold, routed              +0.248      +0.248      -3.934
hold, routed, fast corner +0.09       +0.09       -1.65
========================= =========== =========== ===========

The placement figures in func_a and func_b are the transmit outputs with an
ideal clock; the worst core register path at placement is -1.68 ns (see
``place-spread.rst``). Routed slack uses the platform's extraction rules at
the slow corner; no fast-corner analysis was run. The router finished with 0
violations and 0 antenna violations; global routing reported 16,643 edges over
capacity, which detailed routing cleared. Placed standard cells 66,481 and
1,090,933 um2, 66.5% of the core left after the SRAMs and halos.

The routed figures were first read without the extraction (the timing
summary extracted but never read the result back), which showed -0.743 ns of
hold into the capture buffers and hid the depth of the shift-mode miss. The
figures above are measured again with the extraction read back. The fast
corner uses the same wires as the slow one, since the platform's rules hold a
single RC model, so it is an estimate. Shift-mode hold is open as
``tree-first.rst`` says; ``route-hold.rst`` has the repair that followed.
