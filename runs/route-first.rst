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
setup, routed             +0.673      +1.450      +3.513
hold, routed              -0.743      -0.743      -1.825
========================= =========== =========== ===========

The placement figures in func_a and func_b are the transmit outputs with an
ideal clock; the worst core register path at placement is -1.68 ns (see
``place-spread.rst``). Routed slack uses the platform's extraction rules at
the slow corner; no fast-corner analysis was run. The router finished with 0
violations and 0 antenna violations; global routing reported 16,643 edges over
capacity, which detailed routing cleared. Placed standard cells 66,481 and
1,090,933 um2, 66.5% of the core left after the SRAMs and halos.

Routed hold misses are into the capture buffers' data pins::

    u_controller.u_capture_0.u_macro/A_DIN[11] (RM_IHPSG13_2P_256x32_c2_bm_bist)    3.77    3.02   -0.74 (VIOLATED)

The tree's hold repair ran on placement estimates, and the flow has no repair
after routing yet. Shift-mode hold is open as ``tree-first.rst`` says. Both
stand in signoff/pending.
