Runs
====

Each row is one run of synthesis or of the layout flow at full size, on the
commit named. Slack is the slow corner (1.08 V, 125 C) with 5% OCV and 3%
setup uncertainty, in func_a unless the row says otherwise, from the flow's
own timing target (``make -f flow/flow.mk timing-STAGE``): placement and tree
stages use placement estimates with ideal clocks before the tree, routed stages
use the platform's extraction rules, read back as SPEF (before commit 7f58f96
the routed figures were read without it; run 8 is given as measured again). None of these figures is a sign-off
result. Area is placed standard cells without pads, SRAMs or fill.

=== ======= =================== ======== ======== ========= ======== === ====== ========== =============================================================
run commit  stage reached       WNS (ns) TNS (ns) hold (ns) overflow DRC cells  area (um2) what it decided
=== ======= =================== ======== ======== ========= ======== === ====== ========== =============================================================
1   b9d1bc2 synthesis, 32 lanes n/a      n/a      n/a       n/a      n/a 84,154 1,267,713  32 lanes do not fit: LANES = 16
2   b9d1bc2 synthesis, 16 lanes n/a      n/a      n/a       n/a      n/a 55,621 874,829    first 16-lane netlist
3   b9d1bc2 placement           -5.22    -689     n/a       n/a      n/a n/a    n/a        re-read constraints after the scan swap, pipeline the limiter
4   ede048b placement           -3.20    -186     n/a       n/a      n/a n/a    n/a        lanes spread over 1 mm by the placer
5   (tree)  placement           -3.88    -225     n/a       n/a      n/a n/a    n/a        fenced lane regions squeeze the spine
6   (tree)  placement           -0.40    -70      n/a       n/a      n/a n/a    n/a        timing-driven placement with named lanes
7   (tree)  clock tree          -1.68    -2.0     +0.10     n/a      n/a n/a    n/a        lockup-latch crossings need a bound
8   841389f detailed route      +0.433   0        +0.248    16,643   0   66,481 1,090,933  first route; shift hold -3.934
9   (tree)  clock tree          +0.454   0        +0.126    n/a      n/a n/a    n/a        regions with timing-driven placement: worse
10  7f58f96 hold repair, GDS    +0.213   0        +0.320    n/a      0   n/a    n/a        routed hold repair in all modes; first whole sign-off
11  8019543 whole sign-off      +0.233   0        +0.100    n/a      0   72,059 1,156,240  spine read select registered; OPEN
12  1fbe625 sign-off timing     +0.311   0        +0.053    n/a      n/a n/a    n/a        tree options and root at centre: skew 0.198
13  (tree)  detailed route      +0.472   0        +0.360    n/a      0   n/a    n/a        delay cells kept: insertion 4.149
14  (tree)  detailed route      n/a      n/a      n/a       n/a      0   n/a    n/a        conditioning at centre: insertion 3.723
15  0ec9752 sign-off timing     +0.139   0        +0.013    n/a      0   n/a    n/a        transmit region: tx spread 0.070
16  6cc6119 whole sign-off      +0.131   0        +0.159    n/a      0   75,148 1,177,137  seal ring and fill, hold margin 0.2; OPEN
17  (tree)  detailed route      +0.313   0        +0.364    n/a      0   n/a    n/a        NAND clock entry: root 0.33 ns earlier, tree longer
18  7155930 detailed route      +0.523   0        +0.472    n/a      0   n/a    n/a        transmit group kept, tree of 8 and 16 drives: 3.290
19  (tree)  sign-off timing     -0.159   n/a      +0.102    n/a      0   n/a    n/a        0.8 ns board edge, kept reference inverters: 3.427
20  2ed53fa sign-off timing     +0.348   0        +0.102    n/a      0   n/a    n/a        ECO setup to 0.65 ns, hold by endpoint class
21  9800f29 whole sign-off      +0.348   0        +0.102    n/a      0   69,100 1,143,517  closing layout: PASS with --record, release PASS
22  fad8135 switch ECO release  +0.347   0        +0.102    n/a      0   69,109 1,143,691  release 1.1 ECO: 30 passed, FAIL on record only
23  8742a94 switch ECO release  +0.347   0        +0.102    n/a      0   69,109 1,143,691  release 1.1 again from a clean checkout: PASS, 31 passed
24  (tree)  power ECO, checks   +0.356   0        +0.065    499      0   n/a    n/a        a rerouted parent net 0.17 ns slow: via resistance a tenth
25  62c1809 power ECO, checks   +0.358   0        +0.102    420      0   n/a    n/a        LEF via resistance, routed check: 3 parent nets kept, 52.7 mW
26  e4c918d whole sign-off      +0.348   0        +0.102    420      0   69,100 1,143,517  clean checkout, make signoff: base PASS, power ECO as run 25
27  c9646ca power ECO release   +0.358   0        +0.102    420      0   69,109 1,134,178  release 1.2: PASS, 31 passed (after --record)
28  (tree)  clock ECO, checks   n/a      n/a      +0.062    91       0   n/a    n/a        inverter pair with the flow's adjustments: tree halves 0.041 apart
29  dc330fa clock ECO, checks   +0.308   0        +0.102    19       0   n/a    n/a        adjustments 0: rules kept, 3.479 ns with sign-off parasitics
30  (tree)  clock ECO, checks   n/a      n/a      +0.094    85       0   n/a    n/a        0.15 on every layer: level 1 net 951 um, 6 breaches
31  (tree)  clock ECO, checks   n/a      n/a      +0.103    35       0   n/a    n/a        clock nets on Metal4-5: level 1 net 892 um, 2 breaches
32  (tree)  clock ECO, checks   n/a      n/a      +0.089    90       0   n/a    n/a        as run 30 with clock nets on Metal4-5: 11 breaches
33  (tree)  clock ECO, checks   n/a      n/a      n/a       107      0   n/a    n/a        reference repeaters 1-2 out: func_a 3.662 ns, rejected
34  (tree)  clock ECO, checks   n/a      n/a      n/a       159      0   n/a    n/a        reference repeaters 2-3 out: func_b 3.556 ns, rejected
35  a93aa6e clock ECO, checks   +0.308   0        +0.102    25       0   n/a    n/a        adjustments 0 on Metal4-5 only: 3.470 ns, the stage
36  a93aa6e clock ECO record    +0.359   0        +0.102    25       0   69,109 1,134,161  --record --only on the figure checks: 16 passed, row written
37  913ceae whole sign-off      +0.348   0        +0.102    25       0   69,100 1,143,517  clean checkout, make signoff: base PASS, clock ECO as run 35
38  913ceae clock ECO release   +0.359   0        +0.102    25       0   69,109 1,134,161  release 1.3: 30 passed, FAIL on record only (goals' figure missing)
39  eaf2ec9 clock ECO record    +0.359   0        +0.102    25       0   69,109 1,134,161  --record with goals in the release checkout: row rewritten
40  eaf2ec9 clock ECO release   +0.359   0        +0.102    25       0   69,109 1,134,161  release 1.3: PASS, 31 passed
41  b4a68d8 gated synthesis     n/a      n/a      n/a       n/a      n/a n/a    n/a        no enable gated behind the switch; units alone: 475 gates
42  (tree)  gated, detailed rt  -0.722   n/a      +0.065    n/a      0   n/a    n/a        release 2.0 run 1: 4.018 ns, a buffer under every gate
43  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 2: gates to their registers' centre, 3.914 ns
44  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 3: trees from the roots alone, skew 1.35, dropped
45  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 4: lane trees first, 4.885 ns, dropped
46  (tree)  gated, detailed rt  -0.638   n/a      +0.093    n/a      0   n/a    n/a        run 5: 37.7 mW; equivalence fails on test_mode
47  373743e gated, detailed rt  +0.515   0        +0.090    n/a      0   n/a    n/a        run 6: scan_en, lockups, switch cone: 3.560 ns
48  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 7: slew aim 0.2 ns, 3.683 ns, dropped
49  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 8: inverter pairs at levels 2-3, 3.629 ns, dropped
50  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 10: a tree of inverters alone, 3.906 ns, dropped
51  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 11: skew bound 0.15 ns, 3.733 ns, dropped
52  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 12: gates as leaves of the tree: 3.950 ns, slew 1.6 ns, dropped
53  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 13: tree evened out after it was built: 3.578 ns, dropped
54  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 14: slew aim 0.12 ns: 3.623 ns, dropped
55  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 15: slew aim 0.10 ns: 3.547 ns, skew 0.206, dropped
56  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 16: one gate for each enable (143): mean 3.342, latest 3.582 ns
57  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 17: gates regrouped after placement, 200 um: 3.844 ns, dropped
58  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 18: regrouped, 350 um: 3.518 ns, dropped
59  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 19: regrouped, 600 um: 3.767 ns, dropped
60  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 20: run 16, gates over 600 um split: 3.872 ns, dropped
61  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 21: regrouped through buffers, 500 um: 3.659 ns, dropped
62  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 22: regrouped through buffers, 800 um: 3.532 ns, dropped
63  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 23: regrouped by clock and enable, 800 um: 3.621 ns, dropped
64  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 24: regrouped by clock and enable, 500 um: 3.824 ns, dropped
65  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 25: run 16, placed tail moved without bound: 3.507 ns, skew 0.78
66  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 26: run 9 with the same tail moves: 3.582 ns, dropped
67  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 27: run 25 with moves bounded to 0.02-0.12 ns: 3.539 ns
68  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 28: run 27 with routed tail upsizing: 3.506 ns, kept
69  (tree)  gated, ECO stage    n/a      n/a      n/a       n/a      n/a n/a    n/a        run 29: smaller cells beside the way: no change, stopped
70  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 30: at most 24 registers a gate: 3.660 ns, dropped
71  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 31: at most 16 registers a gate: 4.216 ns, dropped
72  (tree)  gated, ECO stage    n/a      n/a      n/a       n/a      n/a n/a    n/a        run 32: two spread gates split (22 copies): estimate later, stopped
73  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 33: run 28 with slew aim 0.10 ns: 3.730 ns, dropped
74  (tree)  gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 34: run 28 with level 1 split in two: 3.619 ns, dropped
75  04f57bb gated, detailed rt  +0.348   n/a      +0.091    10,362   0   63,729 1,103,112  run 35: run 28 built by make gated: 3.506 ns (3.473 func_a)
76  04f57bb gated, ECO stage    n/a      n/a      n/a       n/a      n/a n/a    n/a        run 36: two spread gates split (6 copies): estimate later, stopped
77  04f57bb gated, detailed rt  n/a      n/a      n/a       n/a      0   n/a    n/a        run 37: gates grouped through the enables' buffers (134): 3.905 ns, dropped
78  (tree)  repair ECO, slack   -4.171   n/a      -0.804    n/a      0   n/a    n/a        release 1.4 run 1: no timing repair; write decode and sum too deep
79  (tree)  repair ECO, slack   -1.306   n/a      n/a       n/a      0   n/a    n/a        run 2: routed repair on the held design; delta and sum in one cycle
80  (tree)  repair ECO, slack   +0.141   n/a      +0.046    n/a      0   n/a    n/a        run 3: delta registered; a new sink 600 um from its leaf: slew 383 ps
81  (tree)  repair ECO, slack   +0.152   n/a      -0.010    n/a      0   n/a    n/a        run 4: clocks joined after placement; far sinks slow their leaves
82  cee9c0c repair ECO, slack   +0.375   0        +0.092    n/a      0   n/a    n/a        run 5: 13 leaf buffers of its own for the 58 new registers
83  db1c360 repair ECO release  +0.375   0        +0.092    n/a      0   69,467 1,139,837  release 1.4 from a clean checkout: release run PASS, 31 passed
84  4caf4e8 gated, detailed rt  n/a      n/a      n/a       10,879   n/a n/a    n/a        run 38: ring gap 5.0 um on both ring layers at the floorplan: 3.752 ns, dropped
85  df31715 gated, slack        +0.348   0        +0.091    10,362   0   n/a    n/a        run 39: run 35 rebuilt on a new build machine: 3.506 ns, as run 35
86  fb1c6e3 gated, whole run    +0.168   0        +0.067    10,362   0   n/a    n/a        run 40: TopMetal2 gap 5.0 um at the floorplan: 3.499 ns, goals fail, dropped
87  ce408a9 gated, whole run    +0.348   0        +0.091    10,362   0   63,729 1,103,112  run 41: grid laid again on the routed database, TopMetal2 gap 5.0 um: 3.506 ns
=== ======= =================== ======== ======== ========= ======== === ====== ========== =============================================================

Rows marked (tree) ran on the working tree between the commits around them;
the regions of runs 5 and 9 were never committed. The global-route overflow
is the router's total over-capacity count; detailed routing cleared it. For
the power and clock ECOs (runs 24 on) it is the tracks over the adjusted
capacity that the incremental global route left after its reroute passes,
every one of them on an edge with free tracks. The clock ECO's trials
(runs 28 to 35) give the worst setup (func_a, slow) and hold (fast) of
the ECO's own routed session, which reads setup about 0.05 ns under the
sign-off; where a trial's check stopped at its rule breaches, hold is the
worst breach it printed and n/a marks what it did not reach.

Records of the runs that decided something: ``synthesis-lanes.rst``, ``place-first.rst``, ``place-spread.rst``,
``tree-first.rst``, ``route-first.rst``, ``route-hold.rst``,
``signoff-first.rst``, ``signoff-second.rst``, ``tree-centre.rst``, ``signoff-third.rst``,
``mutant-survivors.rst``, ``layer-check.rst``, ``clock-entry.rst``, ``closure-paths.rst``,
``switch-closing.rst``, ``drc-extra.rst``, ``signoff-closing.rst``, ``switch-eco.rst``,
``power-analysis.rst``, ``power-eco.rst``, ``clock-breakdown.rst``, ``clock-eco.rst``, ``gating-plan.rst``,
``gated-layout.rst`` and ``gated-power.rst``, and of each release
``release-1.0.rst``, ``release-1.1.rst``, ``release-1.2.rst``, ``release-1.3.rst`` and ``release-1.4.rst``. The slack of runs 11, 12, 15, 16, 21 to 27, 36 to 40, 42, 46, 47, 75 and 85 to 87 and the
area of runs 11, 16, 21 to 23, 26, 27, 36 to 40, 75 and 87 are the sign-off command's (worst over modes and corners, hold at the fast
corner); the other rows are the flow's. Runs 42 to 49 are release 2.0's layout runs 1 to 8 of ``gated-layout.rst``, runs 50 and 51 its runs 10 and 11,
runs 52 to 77 its runs 12 to 37 and runs 84 to 87 its runs 38 to 41, each with the latest core clock sink of its clock report in func_b. Runs 78 to 82 are release 1.4's ECO layouts 1 to 5 of ``release-1.4.rst`` and run 83 its release, with the sign-off command's slack (hold at the fast corner, but run 81's at the slow one, where it failed).

RTL freeze
----------

The RTL is frozen at commit 3af4cee, with LANES = 16. At placement the
standard cells cover 1.093 mm2 (66,745 cells), and 66% utilization of the
core less SRAMs and halos gives a core of 1,848.48 by 1,848.42 um and a die
of 2,585 um square (6.682 mm2). Later RTL changes need a reason from a
report, a review or a failing test.
