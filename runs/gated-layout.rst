Release 2.0 layout, first runs
==============================

Release 2.0 is release 1.1's function with clock gates inferred at
synthesis, laid out afresh in release 1.3's outline and pad ring. These
runs took the gated netlist through the flow variant ``gated``
(``make gated``) and judged each layout with the clock report and the
sign-off's timing checks. No layout met the specification's insertion
delay of 3.5 ns, so no release was made. Every figure below is from the
development build at the commit named in the runs table; the synthesis
was the same in every run.

Synthesis
---------

Synthesis takes a load enable as a clock gate only where the registers'
clock comes from a port through buffers or inverters. In the chip the core
clock passes the conditioning, switch and scan multiplexer NAND gates, and
the first trial synthesis of the whole chip reported that no enable could
be taken. A clock created on the multiplexer's pin, or the multiplexer as a
box, changed nothing in small trials. The three gated units are therefore
synthesized each as its own top and joined with the rest of the chip, which
is synthesized with them as boxes (the tools README has the details).

==============  ======  =========  =============  ======================
netlist         cells   registers  gates          worst slack, synthesis
==============  ======  =========  =============  ======================
operand spine   4,576   1,927      300 (1,908 b)  +0.179
register file   3,605   927        119 (734 b)    -0.614
MAC array       31,373  3,975      56 (448 b)     -0.916
rest of chip    9,616   2,318      none           -0.834
release 1.1     56,022  9,147      none           -2.611
==============  ======  =========  =============  ======================

The slacks are synthesis estimates with ideal clocks and port budgets of a
third of the period at each unit, before any repair. Each 18-bit row is
split over three gates of six registers.

Runs
----

Each run rebuilt the layout from the stage that changed. The clock report
gives the latest core clock sink at the slow corner in func_b (func_a in
brackets) with the 0.8 ns board edge and the sign-off's parasitics, the
mean sink and the skew.

===  ===============================================  =============  =====  =====
run  change                                           latest (ns)    mean   skew
===  ===============================================  =============  =====  =====
1    gated netlist, release 1.0's tree steps          4.018 (3.992)  3.715  0.459
2    gates moved to their registers' centre,          3.914 (3.898)  3.690  0.344
     switch hand-over cells to the die centre
3    trees built from the clock roots and the lane    5.075 (4.845)  4.211  1.348
     gates only
4    lane trees first, then the roots' trees          4.885 (4.649)  4.624  0.520
5    run 2 rebuilt                                    3.914 (3.898)  3.690  0.344
6    test enable on scan_en, lockup latches before    3.560 (3.520)  3.433  0.273
     the gates, switch logic by fan-in cone
7    run 6 with a slew aim of 0.2 ns                  3.683 (3.657)  3.485  0.377
8    run 6 with inverter pairs at levels 2 and 3      3.629 (3.584)  3.468  0.305
9    run 6 rebuilt by ``make gated``                  3.560 (3.520)  3.433  0.273
10   run 6 with a tree of inverters alone             3.906 (3.865)  3.696  0.422
11   run 6 with a skew bound of 0.15 ns               3.733 (3.703)  3.566  0.365
===  ===============================================  =============  =====  =====

Release 1.3 reads 3.470 (3.449) ns, mean 3.357 and skew 0.285 on the same
report. Runs 5 and 9 gave DEFs equal to those of runs 2 and 6.

Run 1. The builder treated each inferred gate as a sink and put a buffer
under it, so that a gated register sits two stages below the gate's clock
pin. The mean sink came 0.36 ns later than in release 1.3, with the same
clock entry (2.041 ns at the root against 2.029). Leaf buffers rose from
1,046 to 1,276. The latest sink was a lane register: the lane gates sat at
the north edge of the array, up to 300 um from the middle of their lanes,
and the tree below each ran there and back (nets of 940 and 1,643 um).
Sign-off setup also failed on the clock switch's crossing bounds of 2 ns
(func_b -0.176 ns, shift -0.722 ns): the hand-over gates of release 1.1
carry no unit name, so the step that moves the switch to the die centre
left them where global placement had put them, and ``u_enable_a`` drove
246 fF with a 1.54 ns slew.

Run 2. ``flow/gated_pre_cts.tcl`` moves every clock gate to the centre of
the clock pins that it drives, and the cells whose every net joins only
switch cells and each other to the die centre (five cells). The latest
register came 0.17 ns earlier (3.818 ns, a lane) and skew fell to
0.344 ns, but the mean moved only 0.025 ns. The latest sinks were two scan
lockup latches (3.914 ns), which the scan stage hangs on the clock net of
the register before them, here the output of a lane gate.

Runs 3 and 4 tried to keep the buffer out from under the inferred gates.
With the trees built from a list of nets, the builder leaves the nets
behind gates that are not listed as they are, so each inferred gate drives
its registers itself. But it no longer balances the listed nets against
each other: with the lane gates listed (run 3) the lanes came 1.35 ns
apart from the rest, and with the lanes' trees built first (run 4) the
whole core came 0.9 ns later, the transmit group last and 0.26 ns after
the mean. Both were dropped.

Run 5 was timed by the sign-off (below). Its equivalence failed on the
3,090 gated registers, because the layout had tied the gates' test enable
to ``test_mode``, which the comparison leaves free: on ``test_mode`` the
gated registers load on every clock in test mode, which neither the
synthesized netlist nor the RTL does. Its setup failed at -0.218 ns in
func_a (the sequencer's ``select_index`` into the spine's ``operand``) and
on the switch crossing bounds (func_b -0.058 ns, shift -0.638 ns).

Run 6 made three changes. The gates' test enable is tied to ``scan_en``,
which keeps shift and leaves capture and function as synthesized. Lockup
latches on a gate's output move to the gate's input clock, which has the
same edges in shift, when every gate is open. The switch's hand-over logic
is taken as every logic cell within four stages before the switch's
inputs, 23 cells, in place of run 2's rule, which had found none once
placement changed. The latest sink came 0.354 ns earlier, the mean
0.257 ns, and skew fell to 0.273 ns; the root arrived at 1.996 ns in
func_b, 0.098 ns earlier than in run 5, with the switch logic beside it.
The builder itself started the tree with an inverter pair (sg13g2_inv_8,
then sg13g2_inv_16), as release 1.3's ECO did. Sign-off slack and
equivalence passed (setup +0.515 ns, hold +0.090 ns at the fast corner).

Runs 7, 8, 10 and 11 tried four levers on run 6 and were dropped. A slew aim of
0.2 ns (0.15 in every release) gave fewer levels but slower stages and a
later root, 0.123 ns later in all. Inverter pairs in place of the buffers
at levels 2 and 3 (where a level 2 buffer drives only buffers) could be
made in three subtrees only, and the heavier inputs made the rest of the
tree later, 0.069 ns in all. A tree of inverters alone (run 10) took
up to 54 levels on the reference trees and brought the root 0.28 ns later.
A skew bound of 0.15 ns (run 11), meant to pull the latest tail of the
balance towards the mean, raised the mean by 0.133 ns and the latest by
0.173 ns.

Runs 12 to 41
-------------

The second series looked for the cause in the tree's structure. In run 9
the core tree is eight cells deep below the multiplexer, one more than in
release 1.0's tree: the builder gives each of the 459 gates at level 6 a
buffer of its own at level 7, so that the gates and their buffers fill two
levels that 727 leaves and their 121 drivers filled in release 1.0, and it
balances every other branch to that depth. A gate driving one buffer is
about as fast as a buffer (0.20 ns at the slow corner), so the gates cost
no time where they stand; their number does. Each run was rebuilt from the
stage that changed, at 8 threads, and judged by the same clock report.

===  ===============================================  =============  =====  =====
run  change                                           latest (ns)    mean   skew
===  ===============================================  =============  =====  =====
12   run 9 with the inferred gates as leaves of the   3.950 (3.918)  3.684  0.477
     tree (no buffer below them)
13   run 9 with the tree evened out by the builder's  3.578 (3.538)  3.433  0.295
     own repair after it was built
14   run 9 with a slew aim of 0.12 ns                 3.623 (3.609)  3.412  0.331
15   run 9 with a slew aim of 0.10 ns                 3.547 (3.538)  3.441  0.206
16   one gate for each enable, joined before          3.582 (3.551)  3.342  0.386
     placement: 143 gates for 475
17   gates regrouped after placement, one for each    3.844 (3.841)  3.641  0.402
     cluster within 200 um (435 gates)
18   the same within 350 um (402 gates)               3.518 (3.490)  3.398  0.261
19   the same within 600 um (394 gates)               3.767 (3.728)  3.641  0.294
20   run 16 with gates over 600 um split after        3.872 (3.837)  3.514  0.566
     placement (162 gates)
21   regrouping as 17 through buffered enables,       3.659 (3.615)  3.531  0.241
     500 um (398 gates), root inverter inv_8
22   the same, 800 um (392 gates)                     3.532 (3.490)  3.377  0.353
23   regrouping by clock and enable alone, 800 um     3.621 (3.587)  3.453  0.281
     (141 gates)
24   the same, 500 um (153 gates)                     3.824 (3.806)  3.546  0.531
25   run 16 with the placed tree's late branches      3.507 (3.479)  3.346  0.780
     moved to earlier drivers (no bound)
26   run 9 with the same                              3.582 (3.541)  3.446  0.693
27   run 25 with each move bounded to a driver        3.539 (3.506)  3.345  0.328
     0.02 to 0.12 ns earlier
28   run 27 with the latest ways upsized on the       3.506 (3.473)  3.345  0.294
     routed, extracted tree
29   run 28 with cells beside the way made smaller    as run 28
30   run 28 with at most 24 registers a gate          3.660 (3.642)  3.487  0.362
     (173 gates)
31   the same with at most 16 (303 gates)             4.216 (4.186)  3.643  0.734
32   run 28 with the two gates spread over 1 mm       stopped
     split into clusters within 500 um
33   run 28 with a slew aim of 0.10 ns                3.730 (3.711)  3.559  0.301
34   run 28 with the root's one level-1 inverter      3.619 (3.596)  3.341  0.433
     split in two
35   run 28 rebuilt by ``make gated``                 3.506 (3.473)  3.345  0.294
36   run 35 with the two spread gates split into      stopped
     clusters within 1,000 um (6 copies)
37   run 35 with gates grouped through the enable     3.905 (4.012)  3.624  0.509
     nets' buffers (134 gates)
38   run 35 with the power ring's lines 5.0 um apart  3.752 (3.710)  3.545  0.387
     on both ring layers at the floorplan
39   run 35 rebuilt on a new build machine            3.506 (3.473)  3.345  0.294
40   run 35 with the ring's TopMetal2 sides 5.0 um    3.499 (3.469)  3.343  0.286
     apart at the floorplan, TopMetal1 sides 3.0 um
41   run 39 with the grid laid again on the routed    3.506 (3.473)  3.345  0.294
     database, TopMetal2 sides 5.0 um apart
===  ===============================================  =============  =====  =====

Run 12 marked the inferred gates as leaves of the tree, so that each drove
its registers itself. The kit's one gate drives weakly: where an enable's
registers lay apart, a gate drove 1,562 um of wire at a slew of 1.6 ns, and
the mean sink came 0.25 ns later. Runs 13 to 15 changed the builder's
settings on run 9's placement. Evening the built tree out raised its early
sinks; a slew aim of 0.10 ns gave the smallest skew of all runs (0.206 ns)
but no earlier latest sink.

Run 16 is the change that stands. Synthesis splits the registers of one
enable over gates of at most eight, the fanout limit of the gate's output,
because it builds no tree behind a gate: 475 gates on 134 enable nets.
The layout now keeps one gate for each group of gates that share their
clock, enable and test enable nets, just after the scan stage's test
enable is tied, and the builder gives each a tree of its own. The
floorplan stage's timing repair, before that step, had buffered 9 of the
enable nets, so that 143 gates stay.
The tree came one level shallower: an ungated register is again five
buffers below the root pair, as in release 1.3, and a gated one two or
three tree cells below its gate. The mean sink came 0.091 ns earlier than
in run 9. The latest sinks were those of two MAC array gates, of the bank
and root write data, whose registers lie up to 1,950 um apart, and one
branch of ungated registers.

Runs 17 to 24 regrouped the gates after placement instead, by location.
Runs 17 to 20 keyed an enable by its nets as placed, where the placer's
repair had buffered the enables and the test enable, so most enables were
not found whole and these runs tested a partial regrouping. Runs 21 and
22 followed the enables through buffers but still keyed the test enable by
its buffered net; runs 23 and 24 keyed an enable by its clock and enable
alone (135 enables). None came near run 16's mean. A likely cause is that
the placement, taken from run 9, keeps an enable's registers where the
split gates had left them; the builder's depth also changed from run to
run. Runs 30 and 31
bounded the registers of a joined gate instead; both were later.

Runs 25 to 29 repair the tail. On the placed tree (``flow/clock_tail.tcl``,
after the tree is built and before timing repair), the latest core sink's
way is taken from its leaf upwards, and the first change that makes the
latest sink earlier is kept, round by round: a cell on the way is hung on
another tree cell that drives the same clock, with the same number of
inverters from the root, within 250 um, with fewer than eight loads and an
output earlier than its own driver's; else the cell is made the larger
size of its kind. Without a bound on how much earlier the new driver may
be (run 25), leaves moved up to the third level and skew rose to 0.78 ns,
over the specification's 0.6 ns; bounded to 0.02 to 0.12 ns (run 27), six
changes took the estimate's latest sink 0.048 ns earlier. After routing the
latest sinks are not those of the estimate, so the routed stage's repair
(``flow/clock_tail_routed.tcl``, in the ECO stage on the extracted wires,
release 2.0's variant only) upsizes the cells on the latest ways: three
resizes took 0.033 ns off at the clock report (run 28). Making smaller the
cells beside the way, to lighten their driver (run 29), found no change
that helped and was dropped.

Runs 32 to 34 were the last tries on run 28's tail, whose latest sinks are
the two write-data gates' registers. Splitting those two gates by location
(22 copies) made the estimate on the placed tree 0.29 ns later than run
28's, and the run was stopped before its clock report; with clusters
within 1,000 um (6 copies, run 36) the estimate was 0.21 ns later, and
that run was stopped too. Run 37 grouped the gates through the buffers
that the floorplan stage's timing repair had put on 9 enable nets, so
that each of the 134 enable nets kept one gate; the tree came 0.4 ns
later and the placed-tree repair found no change. A slew aim of 0.10 ns and a second
level-1 inverter both moved the latest sink later. Run 35 is run 28 built
from the committed flow, with the same estimates step for step and the
same clock report.

Run 35 is 0.006 ns over the specification's 3.5 ns in func_b, the longer
entry, and meets it in func_a (3.473 ns); no release is made. Its late
tail is thin: 8 core sinks arrive after 3.5 ns and 187 after 3.45 ns, all
under four gates (the two write-data gates, one 48-register spine gate
and one more array gate) and in two ungated branches. Over run 9 the latest sink
came 0.054 ns earlier, the mean 0.088 ns.

Runs 38 to 41 move the power ring for the kit's recommended rule TM2.bR,
which asks 5.0 um beside TopMetal2 lines wider than 5.0 um over a parallel
run of more than 50 um (``drc-extra.rst``). The ring's VDD and VSS lines
are 10 um wide and were 3.0 um apart. Run 39, run 35's flow rebuilt on the
build machine of runs 38 to 41 (laypnr 0.25.0, 8 threads), reads run 35's
clock report and sign-off slack to the picosecond, and is the reference
for the other three.

In run 38 both ring layers took 5.0 um at the floorplan: the outer ring
moved out by 2 um, and with its west and east sides on TopMetal1 the via
stacks from the Metal1 rails up to them moved on Metal2 to Metal5 as
well. Of run 39's 62,866 placed cells other than fill, 60,671 stand
elsewhere or under another name in run 38's final DEF, and the latest
sink came 0.246 ns after run 39's (3.752 ns). Run 38 was dropped.

The rule concerns TopMetal2 alone, which carries the ring's south and
north sides, so in run 40 only those took 5.0 um at the floorplan and the
west and east sides on TopMetal1 kept 3.0 um. Up to the built tree run 40
differs from run 39 in TopMetal1 and TopMetal2 wiring alone, and global
routing overflowed by the same 10,362 tracks, but the repair after it
placed one cell 10 um away; detailed routing and the routed repair then
diverged, and the final DEFs differ in about 1,000 component lines, most
of them hold and slew buffers. The clock report read 3.499 ns (3.469 ns),
but the whole sign-off run failed release 2.0's goals: setup +0.168 ns in
func_a (goal +0.30 ns; the path from the array's ``config_mask_lane`` to
``config_rdata``) and hold +0.067 ns at the fast corner (goal +0.08 ns,
into the root write data registers). Run 40 was dropped.

Run 41 keeps run 39's floorplan and adds a stage after the routed repair
(``flow/ring_eco.tcl``): it takes the core domain's supply wiring off the
routed database and lays the grid again with 3.0 um on TopMetal1 and
5.0 um on TopMetal2, and fails unless every supply shape off top metal,
every port, every cell and every signal wire comes out as it went in. Its
final DEF equals run 39's outside the special nets, where 121 TopMetal1
and 4 TopMetal2 statements differ, and its clock report is run 39's.

Sign-off checks
---------------

``signoff run signoff/boarfish_gated.toml --only
slack,clocks,electrical,power,frozen,goals,equiv,structure`` ran on run 5,
``--only slack,equiv`` on run 6, and the whole run on run 9 (61 minutes,
while the kit's extra rules and a CI run shared the machine):

===========  ==========================================  ===============================
check        run 5                                       run 9 (whole run)
===========  ==========================================  ===============================
slack        fail: func_a -0.218, func_b -0.058,         pass: setup +0.515 func_a,
             shift -0.638 ns                             +0.968 func_b, +0.823 shift;
                                                         hold +0.090 (fast)
equiv        fail: 3,090 gated registers (test_mode)     pass (run 6 too)
power        37.738 mW                                   37.456 mW
goals        setup goals fail                            pass, 11 of 11
record       not run                                     fail: no row in runs/signoff.csv
other        structure, electrical, clocks, frozen       the other 26 checks pass,
             pass                                        bench 19 of 19, LVS 25 of 25,
                                                         DRC, rtl, gatesim, IR 0.20%
===========  ==========================================  ===============================

The whole run ends ``SIGNOFF FAIL`` on the record check alone: a
configuration's figures are recorded once its layout is the one to
release, which release 2.0's is not. Run 9's figures: 64,364 placed cells
of 1,118,073 um2 (release 1.3: 69,109 and 1,134,161), 4,391,924 um of wire
(4,679,379), clock power 11.864 mW (11.308), sequential 14.483 mW
(30.246), and the sign-off's own core clock arrival 3.149 ns in func_b
and 3.114 ns in func_a at the slow corner (release 1.3's goals were 3.11
and 3.09 ns). The power breakdown is in ``gated-power.rst``.

The project's own checks on run 9 (``make gated-checks``):

========================  ==================================================
check                     result
========================  ==================================================
clock report              fails: 3.560 ns func_b, 3.520 ns func_a over 3.5;
                          skew 0.273 / 0.189 / 0.161 ns, tx spread 0.016
switch simulation         pass, 23 runs, shortest root phase 3.464 ns (fast),
                          4 of 4 frames matched and 1 abandoned in each,
                          timed with the sign-off's parasitics
pulse sweep               pass, 7 runs, no miss, longest stop 38.696 ns
routed equivalence        EQUIVALENT
scan flush                pass, six chains
four-state reset          pass
layer check               pass
floorplan                 117 of 117: utilization at placement 63.88% in
                          the frozen outline, at most 67%
========================  ==================================================

The floorplan check held release 1.0's sizing rule of 66 +- 1% at first,
which a netlist with fewer cells cannot meet in the frozen outline (116
of 117). With ``--frozen-outline`` it holds a later netlist to at most
the 67% that the outline was sized for; a copy of the check with the
target at 60% failed on the same DEF. The kit's extra rules on run 9's
GDS are in ``drc-extra.rst``.

Run 35, the layout of the committed flow (commit 04f57bb), was timed by
the whole run again (``signoff run signoff/boarfish_gated.toml``, 45
minutes, with the project's own checks running beside it). It passed 30
of 31 checks and failed the record check alone, as run 9 did: setup
+0.348 ns in func_a, +0.889 ns in func_b and +0.808 ns in shift at the
slow corner, hold +0.091 ns at the fast corner, power 35.430 mW, goals 11
of 11, equivalence, rtl (7 of 7), gatesim (24 of 24), mutants, bench,
DRC, LVS (25 of 25) and IR (0.19%). It has 63,729 placed cells of
1,103,112 um2, 4,270,527 um of wire and 143 inferred gates, and the
sign-off's own core clock arrival is 3.067 ns in func_b and 3.038 ns in
func_a at the slow corner. Its own checks (``make -k gated-checks``):

========================  ==================================================
check                     result
========================  ==================================================
clock report              fails: 3.506 ns func_b over 3.5 (func_a 3.473);
                          skew 0.294 / 0.222 / 0.184 ns, tx spread 0.003
switch simulation         pass, 23 runs, shortest root phase 3.475 ns (fast),
                          4 of 4 frames matched and 1 abandoned in each,
                          timed with the sign-off's parasitics
pulse sweep               pass, 7 runs, no miss, longest stop 38.698 ns
routed equivalence        EQUIVALENT
scan flush                pass, six chains
four-state reset          pass
layer check               pass
floorplan                 117 of 117: utilization at placement 63.22% in
                          the frozen outline, at most 67%
========================  ==================================================

``make views-2.0`` wrote run 35's views in 39 s. The kit's extra rules
were not run on run 35's GDS.

Run 41, the layout of the committed flow (commit ce408a9), was timed by
the whole run (64 minutes, beside its own checks and the kit's extra
rules). It passed 30 of 31 checks and failed the record check alone, with
run 35's figures: setup +0.348 ns in func_a, hold +0.091 ns, power
35.430 mW, IR 0.19%, goals 11 of 11, 63,729 placed cells of 1,103,112 um2
and 4,270,527 um of wire. Its own checks gave the results of the table
above, the same figure for figure, and the wide-space check passed with
no marker. The kit's extra rules (``signoff run
signoff/boarfish_gated_extra.toml --only drc``) passed in 55 minutes with
the uncounted bond pad markers of ``drc-extra.rst``; they passed on run
40's GDS as well.

Before and after
----------------

Release 1.3 from its release run (commit 913ceae) and its clock report;
release 2.0 from the whole sign-off runs and clock reports of run 9 and
of runs 35 and 41, which read the same; run 41 is the current flow. Slack is
the sign-off's worst in each mode, setup at the slow corner and hold at
the fast one; insertion, skew and transmit spread are the clock report's
at the slow, typical and fast corners (func_b, the latest mode, for
insertion).

===============================  ======================  ======================  ======================
figure                           release 1.3             release 2.0 (run 9)     release 2.0 (runs 35, 41)
===============================  ======================  ======================  ======================
power (mW)                       52.664                  37.456                  35.430
clock network (mW)               11.308                  11.864                  9.841
sequential (mW)                  30.246                  14.483                  14.484
clock gates                      16 (RTL lane gates)     491 (475 inferred)      159 (143 inferred)
registers behind a gate          2,529                   5,618                   5,618
placed cells                     69,109                  64,364                  63,729
cell area (um2)                  1,134,161               1,118,073               1,103,112
utilization (sign-off's)         78.2%                   77.7%                   77.3%
setup, func_a / func_b / shift   +0.359 / +0.747 /       +0.515 / +0.968 /       +0.348 / +0.889 /
                                 +0.442                  +0.823                  +0.808
hold, func_a / func_b / shift    +0.102 each             +0.090 each             +0.091 each
insertion func_b, slow/typ/fast  3.470 / 2.472 / 1.888   3.560 / 2.530 / 1.923   3.506 / 2.492 / 1.895
insertion func_a, slow           3.449                   3.520                   3.473
insertion shift, slow            2.527                   2.632                   2.447
mean core sink func_b, slow      3.357                   3.433                   3.345
core skew, slow/typ/fast         0.285 / 0.191 / 0.144   0.273 / 0.189 / 0.161   0.294 / 0.222 / 0.184
transmit spread, slow/typ/fast   0.006 / 0.005 / 0.006   0.016 / 0.011 / 0.008   0.003 / 0.004 / 0.005
wire length (um)                 4,679,379               4,391,924               4,270,527
global route overflow (tracks)   10,744 (release 1.0)    13,177                  10,362
router violations                0                       0                       0
IR drop                          0.32%                   0.20%                   0.19%
DRC, extra rules                 pass, pass              pass, pass              pass, pass (run 41)
LVS                              25 of 25                25 of 25                25 of 25
===============================  ======================  ======================  ======================

The overflow is the global router's count before detailed routing, which
cleared it in both. Release 1.3's is release 1.0's route, which the ECOs
kept.

Open
----

* Insertion: runs 35 and 41 read 3.506 ns in func_b, 0.006 ns over the
  specification's 3.5 ns, so release 2.0 is not released; func_a meets it
  (3.473 ns). With one gate for each enable the tree is as deep as
  release 1.3's and the mean sink 0.012 ns earlier, but the spread from
  the mean to the latest sink is 0.161 ns (release 1.3: 0.113 ns), led by
  two MAC array gates whose registers lie up to 1,950 um apart. Splitting
  those gates by location (runs 32 and 36) made the tree later as a
  whole.
* The tree builder's result moves by up to 0.1 ns with changes that do
  not touch the latest branch (runs 17 to 24, 30 to 34, 37, 40), so a single run's
  gain under that size is not taken as the effect of its change.
* The release runs have not been made, and the sign-off's record row is
  not written. The kit's extra rules passed on the GDS of runs 9, 40 and
  41 (``drc-extra.rst``) and were not run on run 35's.
