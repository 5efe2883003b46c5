Clock insertion breakdown, release 1.2
======================================

Release 1.2's clock report, with the technology LEF's via resistance,
put the latest core sink 3.547 ns after the clock pad in func_b and 3.526
ns in func_a at the slow corner with the 0.8 ns board edge, over the
specification's 3.5 ns. This record breaks that figure down before any
change, to decide where release 1.3 takes time out.

``make -f flow/flow.mk clock-breakdown`` with ``BREAKDOWN_ODB`` set to the
power ECO's ``6_final.odb`` and ``BREAKDOWN_CONSTRAINTS`` to
``build/eco/src/constraints`` ran the clock report's own session in each
mode (11 s each) and traced the latest sink and the sink nearest the mean.
Its figures equal the clock report's to the fourth decimal. Times are late
arrivals with the constraints' 5% derate, in ns from the pad's input pin.
A net's via share is the resistance of its cuts (the LEF's 20 ohm a cut)
against that plus its wires' resistance.

The tables of the next three sections were read as the clock report then
extracted: the layout tool's extraction at nominal capacitance. The
sign-off's slow parasitics, at 1.12 times nominal, put every sink about
0.06 ns later; the clock report now reads them that way, and the last
section gives both releases in that reading (3.607 ns for release 1.2 in
func_b). The decisions below rest on differences, which the two readings
share to within 0.01 ns.

Where the latest sink's delay goes
----------------------------------

func_b, latest sink ``u_array.bank[5].group_config_read`` (an ungated
register of lane band 5), against the sink nearest the mean
(``u_registers.maximum[6][11]``):

================ =================== ======= ===== ===== ====== ======== ==== ======= =====
stage            cell                master  cell  wire  net um layers   cuts via R % mean
================ =================== ======= ===== ===== ====== ======== ==== ======= =====
pad              ``u_pad_ref_b``     IOPadIn 1.206 0.007 74     M4, M5   6    72      1.213
reference wire   four repeaters      inv_16  0.253 0.071 1,111  M4, M5   46   44-83   0.324
conditioning     ``u_condition_b``   nand2_2 0.086 0.002 18     M2, M3   7    80      0.088
switch           ``u_gate_b``,       nand2_2 0.175 0.002 45     M2, M3   10   67-78   0.177
                 ``u_merge``
scan multiplexer ``u_gate_0``,       nand2_2 0.195 0.005 81     M3, M4   16   74-86   0.200
                 ``u_mux``
root driver      ``clkbuf_0``        buf_16  0.141 0.007 220    M4, M5   12   62      0.149
level 1          ``clkbuf_2_0__f``   buf_8   0.175 0.024 862    M4, M5   21   43      0.199
level 2          ``clkbuf_leaf_1``   buf_16  0.188 0.020 916    M4, M5   28   48      0.216
level 3          ``clkbuf_leaf_4``   buf_16  0.175 0.029 1,523  M4, M5   49   49      0.248
level 4          ``clkbuf_4_9_0``    buf_8   0.248 0.077 1,271  M4, M5   43   50      0.267
level 5          ``clkbuf_7_60__f``  buf_8   0.223 0.008 285    M2 to M5 37   77      0.213
level 6 (leaf)   ``clkbuf_leaf_429`` buf_2   0.224 0.006 103    M2 to M5 36   90      0.153
total                                        3.290 0.257                              3.445
================ =================== ======= ===== ===== ====== ======== ==== ======= =====

The last column gives the mean sink's delay for the same stage group.
The two paths share every stage down to level 2's output (2.537 ns);
below it the latest sink takes 1.009 ns and the mean one 0.908 ns. The
late tail's 0.102 ns comes from level 4 (+0.058, a buf_8 into 1,271 um
with a 0.181 ns output slew), level 5 (+0.018) and the leaf (+0.078, a
buf_2 where the mean sink has a buf_8), less level 3 (-0.045). func_a
differs only at the entry: its reference wire takes 0.301 ns against
0.324.

The common path from the pad to level 1's output carries every core sink
and takes 2.350 ns, of which 1.213 ns is the pad's falling delay with the
0.8 ns edge and 0.348 ns the two buffers at the top of the tree. Vias hold
43 to 90% of each clock net's resistance; on the long trunk nets it is
about half.

Sinks by branch
---------------

func_b; latest, mean and earliest arrival of each branch, and the sinks
within 0.05 and 0.10 ns of the latest sink (3.547 ns):

=========================== ===== ====== ====== ===== ======== ===== =====
branch                      sinks latest mean   early depth    ≤0.05 ≤0.10
=========================== ===== ====== ====== ===== ======== ===== =====
gate ``bank[6].lane[0]``    158   3.533  3.522  3.502 4, 4 lvl 158   158
gate ``bank[5].lane[0]``    158   3.525  3.502  3.474 4, 4 lvl 110   158
gate ``bank[1].lane[0]``    158   3.513  3.486  3.461 4, 4 lvl 65    158
gate ``bank[6].lane[1]``    158   3.502  3.496  3.492 4, 4 lvl 63    158
gate ``bank[2].lane[1]``    159   3.513  3.482  3.431 3, 5 lvl 49    127
other 11 lane gates         1,738 3.404- 3.395- 3.378 3-4      0     1,126
                                  3.494  3.483
lane bands 0 to 7 (ungated) 1,064 3.483- 3.389- 3.345 -        121   331
                                  3.547  3.454
register file               927   3.516  3.450  3.400 -        23    532
transmit group              26    3.450  3.387  3.367 -        0     2
SRAM clock pins             14    3.500  3.408  3.282 -        2     4
rest                        3,264 3.528  3.434  3.365 -        20    821
all core sinks              7,824 3.547  3.445  3.282          611   3,575
=========================== ===== ====== ====== ===== ======== ===== =====

Depth is the gate's tree level with the root driver at 0, and levels are
the tree cells between the gate and its sinks. 3,249 sinks in func_b
(1,734 in func_a) arrive after 3.45 ns, spread over ten lane gates, every
lane band, the register file and the rest of the core. No branch or group
of branches forms a late tail that a local change could pull in by 0.1 ns:
the common trunk has to get faster.

Levers
------

Each lever was first judged by timing the loaded layout with the cells
changed and the wires kept (func_b, slow, the clock report's settings), so
that the expected gain, and its costs, were known before any ECO run:

===================================== ====== ===== =====================================
change                                latest gain  cost and side effects
===================================== ====== ===== =====================================
none (release 1.2)                    3.547
level 1 buf_8 to buf_16               3.484  0.062 wider cell, level 1 net rerouted
level 4 buf_8 to buf_16 (14 cells)    3.538  0.009 14 cells moved, their nets rerouted
levels 1 and 4                        3.475  0.071 as both
levels 1, 4 and 5 (121 cells)         3.475  0.071 121 cells, power up
every buf_2 leaf to buf_4 (646)       3.545  0.002 undoes most of release 1.2's saving
levels 1 and 4, gated branch cells up 3.538- none  loads the lane gates (slgcp_1, the
(97 to 444 cells)                     3.604        kit's only size); worse than 3.475
levels 1 and 4, first cell below each 3.612  none  one gate drives a 1,437 um net
gate a size down
root and level 1 to inv_16 and inv_16 3.438  0.109 mux NAND loaded by the inv_16's input
root and level 1 to inv_4 and inv_16  3.415  0.132
root and level 1 to inv_8 and inv_8   3.441  0.106 both fit their old sites
root and level 1 to inv_8 and inv_16  3.397  0.150 chosen
===================================== ====== ===== =====================================

The root driver and level 1 are buffers, each two inverting stages, on the
path of every core sink. An inverter pair in their places keeps the
polarity with half the stages, and moves the whole distribution, so skew,
the transmit group's spread and the port registers' offsets stay as they
are. Expected costs: power about the same (two cells swapped), no change
of skew, setup or hold inside the core tree, and paths between the core
tree and the other trees moved by the common shift (0.15 ns at the slow
corner, about 0.05 ns at the fast one), which the ECO's timing rules
judge. The entry cells offer nothing: the switch's and the multiplexer's
NANDs are the kit's largest NAND2 (nand2_2), the reference repeaters its
largest inverter, and the pad's delay follows the board's edge. Wider
wires on the trunk were not tried: its nets already carry the tree's
non-default rule, and the vias, not the wires, hold half their
resistance.

Measured on release 1.3
-----------------------

The same breakdown, with the clock report's corrected extraction (the open
OpenROAD extraction of the DEF with the kit's rules, capacitance times
1.12), on release 1.2's layout and on the clock ECO's ``6_final.odb``
(development build of commit a93aa6e, fill placed), func_b:

================ =========== =========== ==========================
stage group      release 1.2 release 1.3 change
================ =========== =========== ==========================
pad to switch    1.811       1.811       0.000
scan multiplexer 0.204       0.223       +0.019 (inv_8 input load)
root driver      0.151       0.111       -0.040 (0.034 of it wire)
level 1          0.208       0.115       -0.093
levels 2 to 6    1.232       1.209       -0.023
latest sink      3.607       3.470       -0.137
mean sink        3.494       3.357       -0.137
================ =========== =========== ==========================

The measured gain, 0.137 ns, is 0.013 ns short of the estimate. The
rerouted root net (210 um) has 26 via cuts where it had 12 (79% of its
resistance, from 62%), and its wire delay into the inv_16's input rose
from 0.008 to 0.034 ns; levels 2 to 6 gained 0.023 ns from level 1's
sharper edge. func_a went from 3.586 to 3.449 ns. The latest sink is
still ``bank[5].group_config_read``, and the distribution's shape is
unchanged (skew 0.286 and 0.285 ns at the slow corner). 213 sinks now lie
within 0.05 ns of the latest (98 under the ``bank[6].lane[0]`` gate, 35
in lane band 5, 23 in the register file, 23 in lane band 2, and the rest
spread), and 2,583 within 0.10 ns.
