Clock tree ECO, release 1.3
===========================

Release 1.3 takes the core clock's insertion delay under the
specification's 3.5 ns on release 1.2's routed database. The root buffer
(``clkbuf_0__01829_``, buf_16) and the level 1 buffer below it
(``clkbuf_2_0__f__01829_``, buf_8), which carry every core sink and are two
stages each, became an ``sg13g2_inv_8`` and an ``sg13g2_inv_16`` under the
same names, nets and loads. Only those two cells were legalized and only
the nets at their pins rerouted. ``runs/clock-breakdown.rst`` records why
this lever and not another. The function, the netlist's logic, the
boundary and the place of every register and data-path cell are release
1.2's.

The stage (``make clock-eco``, ``flow/clock_eco.tcl``) times the change in
a session of all three modes at the slow, typical and fast corners (the
power ECO's session, ``flow/power_timing.tcl``), reroutes, places fill and
writes the GDS. A second session (``flow/clock_eco_check.tcl``) times the
routed result: no path under 0.65 ns of setup or 0.12 ns of hold may lose
more than 5 ps, every scene keeps the release's floors (hold at the fast
corner at least 0.08 ns, setup at the slow corner at least 0.25 ns in the
session's reading, no negative slack elsewhere), and every slow scene's
latest core sink comes at least 0.12 ns earlier.

Runs
----

Each trial ran the stage's scripts from the working tree on the
development build, 80 s for the change and routing and 65 s for the
routed check with four threads. Overflow is the tracks over the adjusted
capacity that the incremental global route left after its reroute
passes; the detailed router cleared it each time. Insertion is the latest
core sink in func_b at the slow corner before fill, in the layout tool's
extraction at 1.12 times nominal capacitance, which reads about 0.03 ns
later than the sign-off's parasitics; the stage's result is also given by
the final clock report.

===== =========================================== ======== =========== ========= ===================================
trial change                                      overflow level 1 net insertion result
                                                                       (func_b)
===== =========================================== ======== =========== ========= ===================================
1     inverter pair, flow's layer adjustments     91       949 um      n/a       level 2 inputs 0.041 ns apart, fast
                                                                                 hold +0.062 ns: 41 breaches
2     inverter pair, adjustments 0 on Metal2 to 5 19       867 um      3.490     every rule kept; root net 25 um on
                                                                                 Metal2, 32 cuts
3     as 1, adjustment 0.15 on every layer        85       951 um      n/a       6 breaches, fast hold +0.094 ns
4     as 2, clock nets on Metal4 and Metal5 only  35       892 um      n/a       2 breaches (hold)
5     as 3, clock nets on Metal4 and Metal5 only  90       925 um      n/a       11 breaches, fast hold +0.089 ns
6     as 2, and each reference wire's repeaters 1 107      867 um      3.479     func_a 3.662 ns: the merged ref_a
      and 2 taken out                                                            wire rerouted to 1,183 um; rejected
7     as 2, and each reference wire's repeaters 2 159      868 um      3.556     merged wires 872 and 902 um against
      and 3 taken out                                                            about 460; rejected
8     inverter pair, adjustments 0 on Metal4 and  25       867 um      3.481     every rule kept; root net on Metal4
      Metal5 only                                                                and Metal5, 26 cuts; the stage
===== =========================================== ======== =========== ========= ===================================

Trial 1 explains the adjustment. With the flow's reserve on the upper
layers, the level 1 net (two loads, one in each half of the core) detoured
to 949 um, and its two level 2 inputs parted by 0.041 ns at both corners
(at the fast corner one arrived 0.009 ns later than before and the other
0.033 ns earlier). Hold into the later half fell from +0.102 to +0.062 ns
(``u_array.bank[7].lane[0].u_lane/first_partial``, scan data). With the
adjustments at 0 the two inputs arrive within 1 ps of each other, 0.020
and 0.021 ns earlier at the fast corner and 0.104 ns at the slow one.
Restricting the clock nets to Metal4 and Metal5 (``set_routing_layers
-clock``) made the level 1 net longer again. Trials 6 and 7 tried the
reference wires, whose four kept inv_16 take 0.33 ns; the merged wires
crossed the congested die centre on long detours and came out slower.

The stage first ran as trial 2 (commit dc330fa), and a whole sign-off of
it passed every check up to and including ``mutants`` (``drc``, ``lvs``
and ``rtl`` were stopped when the stage changed). Trial 8, which keeps the
flow's reserve on Metal2 and Metal3, is the stage from commit a93aa6e.

Measuring insertion
-------------------

The clock report had read its slow corner with the layout tool's
extraction, the platform's rule file and nominal capacitance. A fill
estimate on trial 2 showed that the sign-off's slow parasitics (the kit's
``IHP_rcx_patterns.rules``, capacitance times 1.12) put the same layout's
latest sink at 3.479 ns where the clock report read 3.420 ns. The clock
report now reads the open OpenROAD extraction of the layout's DEF with the
kit's rules and the LEF's via resistance, scaled by 1.12 at the slow corner
and 0.88 at the fast one (``flow/extract_spef.tcl``). On trial 2 it then
reads 3.4791 ns, the sign-off's own figure to the fourth decimal; the
layout tool's extraction with the same factor read 3.512 ns. All figures
below use the corrected report. Releases 1.0 to 1.2 read about 0.06 ns
later than they did.

Before and after
----------------

Clock report, release 1.2 (power ECO, commit e4c918d) against release 1.3
(development build of commit a93aa6e), in ns; earliest is the earliest
core sink's late arrival:

====== ====== ============= ============= ============= ============= ===============
mode   corner latest        mean          earliest      skew          transmit spread
====== ====== ============= ============= ============= ============= ===============
func_a slow   3.586 / 3.449 3.473 / 3.336 3.301 / 3.164 0.286 / 0.285 0.006 / 0.006
func_a typ    2.523 / 2.452 2.443 / 2.371 2.333 / 2.261 0.191 / 0.191 0.005 / 0.005
func_a fast   1.903 / 1.869 1.829 / 1.795 1.758 / 1.724 0.145 / 0.144 0.006 / 0.006
func_b slow   3.607 / 3.470 3.494 / 3.357 3.321 / 3.184 0.286 / 0.285 0.006 / 0.006
func_b typ    2.543 / 2.472 2.463 / 2.391 2.353 / 2.281 0.191 / 0.191 0.005 / 0.005
func_b fast   1.922 / 1.888 1.848 / 1.814 1.777 / 1.744 0.145 / 0.144 0.006 / 0.006
shift  slow   2.661 / 2.527 2.548 / 2.414 2.375 / 2.241 0.286 / 0.285 0.006 / 0.006
shift  typ    1.712 / 1.641 1.631 / 1.561 1.521 / 1.451 0.191 / 0.191 0.005 / 0.005
shift  fast   1.183 / 1.150 1.109 / 1.076 1.039 / 1.006 0.145 / 0.144 0.006 / 0.006
====== ====== ============= ============= ============= ============= ===============

Port registers stay 0.076 ns (slow), 0.062 to 0.063 ns (typical) and
0.050 ns (fast) from their clock's mean in both releases.

Sign-off figures, release 1.2's release run (commit c9646ca) against the
clock ECO configuration's record run on the development build of commit
a93aa6e (``--only`` on the checks that give these figures); IR drop, DRC
and LVS are from release 1.3's release run:

================================= ==================== ====================
figure                            release 1.2          release 1.3
================================= ==================== ====================
setup, slow, func_a/func_b/shift  +0.358/+0.747/+0.443 +0.359/+0.747/+0.442
setup, typ, func_a/func_b/shift   +0.909/+1.256/+1.091 +0.909/+1.256/+1.091
setup, fast, func_a/func_b/shift  +0.977/+1.531/+1.448 +0.977/+1.531/+1.448
hold, slow, func_a/func_b/shift   +0.323/+0.323/+0.306 +0.323/+0.323/+0.323
hold, typ, func_a/func_b/shift    +0.206/+0.206/+0.180 +0.206/+0.206/+0.206
hold, fast, every mode            +0.102               +0.102
power, workload (typical)         52.675 mW            52.664 mW
clock network power               11.320 mW            11.308 mW
core clock arrival, sign-off's    3.193/3.210 ns       3.062/3.078 ns
figure, slow, func_a/func_b
cells added/removed/resized/moved 0/0/661/0 (from 1.1) 0/0/2/2 (from 1.2)
nets rerouted                     1,297                110
wire length                       4,679,290 um         4,679,379 um
static IR drop                    0.32%                0.32%
DRC, LVS                          0, 25 of 25          0, 25 of 25
================================= ==================== ====================

Fill estimate
-------------

The fill estimate of ``runs/closure-paths.rst`` (per-net estimate and
all-wires bound, from the sign-off's slow parasitics of the record run,
the final DEF and the filled GDS, timed at the slow corner), on the whole
chip and on the core clock tree's 1,300 nets alone:

============================== ======= ================= ==================
figure                         no fill estimate, per net bound
============================== ======= ================= ==================
setup, func_a                  +0.359  +0.305            -0.348 (TNS -1.64)
setup, func_b                  +0.747  +0.736            +0.453
setup, shift                   +0.442  +0.435            +0.334
hold, slow                     +0.323  +0.322            +0.324
insertion, func_a (tree only)  3.449   3.457             3.521
insertion, func_b (tree only)  3.470   3.478             3.541
============================== ======= ================= ==================

With no fill, the sign-off's parasitics give the clock report's figures to
the fourth decimal (3.4491 and 3.4698 ns). The estimate adds 1.23 pF to the
tree's 24.4 pF at the slow corner and keeps insertion under 3.5 ns and
setup positive in every mode. The bound, which puts grounded fill beside
every wire, takes func_a setup to -0.348 ns as on release 1.2 and the
tree's latest sink over 3.5 ns; it is a bound, not an estimate.

Expected against measured
-------------------------

======================================== ================== ==================
lever (func_b, slow, latest sink)        expected (what-if) measured
======================================== ================== ==================
root and level 1 to inv_8 and inv_16     -0.150             -0.137
root net's wire (rerouted, 26 cuts)      none               +0.026
level 1 net's faster edge on levels 2-6  none               -0.023
scan multiplexer's load (inv_8 input)    included           +0.019
======================================== ================== ==================

The what-if kept release 1.2's wires. The rerouted root net has 26 via
cuts where it had 12, and its wire delay into the inv_16 rose from 0.008
to 0.034 ns; the level 1 net's sharper edge gave levels 2 to 6 back 0.023
ns.

Not reached, and not checked
----------------------------

* The release's own target of 3.45 ns is missed in func_b by 0.020 ns
  (3.470 ns) and met in func_a (3.449 ns); ``signoff/pending`` lists it.
  Taking the 21 late buf_2 and buf_4 leaves (within 0.05 ns of the latest)
  to buf_8 was estimated at 0.013 ns, after which a lane gate's branch
  (``bank[6].lane[0]``) is the latest; it was not run.
* The fill estimate on the tree's own nets and the all-wires bound are
  estimates on analytic capacitance (``runs/closure-paths.rst``).
* Electromigration on signal wires is not checked by the project or the
  sign-off.
* The switch simulation and the pulse sweep extract with the layout tool
  and the platform's rule file at nominal capacitance, as before.
