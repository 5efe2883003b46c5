Clock entry at the pad's falling transition
===========================================

The three earlier attempts (``tree-centre.rst``) worked on the tree and left
the insertion delay at 3.657 ns in func_a and 3.860 ns in func_b at the slow
corner. The clock report of 6cc6119 named the cause in the clock entry: the
core's active edge was the pad's rising transition delayed by the
conditioning chain, about 1.0 ns from the pad pin to the conditioning
stage's output, before any wire to the centre.

Cause and fix
-------------

The pad rises in 0.13 ns and falls in 0.68 ns (slow corner, fast edge). The
old stage, ``AND(in, delayed(in))``, restored the short low phase by
delaying the rising edge by about 0.85 ns, so the chain's whole lag sat on
the active edge. The new stage is ``NAND(in, delayed(in))``: the core clock
rises with the pad's falling transition through one gate, and the chain
moves only the falling edge, which ends the phase that the slow fall
shortens. The cells behind the stage lengthen the high phase at the root,
which now helps the short phase. The switch merges the gated references
with two NAND levels in place of an AND and an OR. In the constraints the
arc from the delayed input is disabled and ``core_clk`` is inverted against
its reference. The stretch window at each corner is derived from the
Liberty tables in the specification, section Reference conditioning.

Three faults in the flow showed up once the entry was faster, and a review
of the entry (design review rows 18 to 23) added two changes:

* The clock report's extraction put 1.5 pF of the I/O cell's own pin metal
  on each port net (``*D_NET`` of ``ref_a``: 1.519 pF at the pad pin), which
  the pad's library model already holds. With the falling edge now active,
  the board driver took 1.8 ns into it. The sign-off's parasitics leave the
  port nets out, and so does the clock report now.
* The scan swap recreated every register outside its placement group, so
  the transmit registers had sat along 1.5 mm of the east edge since the
  group was made (the DEF of 6cc6119 lists one member, the tx_clk buffer).
  Their spread moved between 0.070 and 0.247 ns from run to run. The swap
  now puts them back, the floorplan check counts the group, and one kept
  buffer in the region drives their clock pins.
* The tree's weakest cells were its slowest: ``buf_2`` leaves took 0.27 ns
  and ``buf_4`` branches 0.30 ns, and one gated branch had seven levels. The
  tree is now built from the 8 and 16 drive buffers and inverters.
* The pad's falling delay grows with the board's edge, so the clock report
  now applies the slowest edge that the board may give, as the switch
  simulation's delays do.
* The chain's second cell is a buffer, which centres the lag between the
  two board edge limits, and the clock multiplexers are built of NAND
  gates.

Runs
----

Clock report, slow corner, latest core sink from the reference pad's input
pin (ns). Rows 1 to 5 use the constraints' board driver at the pad (an edge
of about 0.31 ns), rows 6 to 9 the slowest edge that the specification
allows (0.8 ns from 20% to 80%), which the report applies since row 6. Row
1 is the layout of 6cc6119 measured again with port nets unextracted and
its own constraints. The other rows ran on the working tree between
commits 3f085ee and 3c95528.

=== =============================================== ====== ====== ====== ====== ======
row change                                          root a ins. a ins. b skew   tx
=== =============================================== ====== ====== ====== ====== ======
1   6cc6119: AND stage, chain on the active edge    2.089  3.632  3.845  0.355  0.070
2   NAND stage and NAND switch                      1.760  3.643  3.614  0.388  0.126
3   tree of buf_8 and buf_16 only, transmit branch  1.847  3.378  3.378  0.366  0.097
4   transmit registers kept in their group          1.832  3.463  3.465  0.249  0.009
5   inverters of 8 and 16 drive in the tree         1.694  3.290  3.278  0.267  0.004
6   row 5 at the 0.8 ns board edge, chain with      2.142  3.525  3.489  0.240  0.007
    ``sg13g2_buf_1``, repair by hold class
7   scan multiplexer of two NAND levels             2.023  3.533  3.462  0.212  0.011
8   four kept inverters on each reference wire,     1.949  3.427  3.436  0.219  0.006
    non-default rule on every tree level
=== =============================================== ====== ====== ====== ====== ======

Row 2 gained 0.33 ns at the root but lost it again in a tree whose
transmit and lane branches ran long; the latest sink was a lockup latch
behind a lane's clock gate with seven buffer levels. Row 6 is the tree of row 5
built again with the buffer in the chain and judged at the 0.8 ns edge, so
its change combines both. The multiplexer cell took 0.29 ns into
the tree's first inverter, the NAND levels 0.20 ns (row 7), but the tree
below came out 0.13 ns deeper. In row 7 ref_a's wire to the centre took
0.371 ns and ref_b's 0.292 ns, because the builder sized the two wires
differently; the kept inverters make both 0.29 to 0.30 ns (row 8).
Conditioning stages placed at their pads, to cut the pad's load, were also
tried: the root moved 0.13 ns later, because the conditioned net then
crossed to the centre on a longer tree, and the placement was not kept.
A leaf slew aim of 0.18 ns and a cluster diameter of 60 um each gave a
later latest sink (3.747 and 3.566 ns in func_a) and were not kept.

Row 8 is the layout of the commits that follow; its full report:

====== ====== ====== ====== ====== ====== ====== ====== ======
mode   corner root   ins.   mean   early  skew   tx     port
====== ====== ====== ====== ====== ====== ====== ====== ======
func_a slow   1.949  3.427  3.328  3.035  0.219  0.006  -0.052
func_a typ    1.474  2.437  2.360  2.164  0.158  0.003  -0.047
func_a fast   1.177  1.847  1.770  1.645  0.131  0.003  -0.044
func_b slow   1.958  3.436  3.337  3.050  0.219  0.006  -0.052
func_b typ    1.482  2.444  2.368  2.174  0.158  0.003  -0.047
func_b fast   1.184  1.854  1.777  1.654  0.131  0.003  -0.044
shift  slow   0.972  2.462  2.363  2.207  0.219  0.006  -0.052
shift  typ    0.635  1.605  1.529  1.440  0.158  0.003  -0.047
shift  fast   0.439  1.114  1.037  1.000  0.131  0.003  -0.044
====== ====== ====== ====== ====== ====== ====== ====== ======

What this does not show
-----------------------

The clock report judges insertion on the timer's arrival, which places the
core clock's falling edge early by the chain's lag, because the arc from
the delayed input is disabled. The phases at the root are measured only by
the switch simulation with delays (``switch-closing.rst``), at both board
edge limits. On one layout the review's timer runs gave 0.46 ns more insertion at the
0.8 ns edge than at the fastest (design review row 18). The tree builder's
result moved by up to 0.13 ns between runs whose inputs differed only
slightly (rows 6 and 7), so the 0.07 ns left in row 8 holds for this layout
and is not a margin that later changes of the netlist keep.
