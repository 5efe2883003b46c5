Power ECO and release 1.2
=========================

Runs 24 to 27 in the table. Release 1.1 takes 58.36 mW on the workload,
and its core clock's leaf buffers alone take 11.0 mW (``power-analysis.rst``).
The tree was built of 8 and 16 drive cells for insertion delay, yet the
leaves' sinks spread over 0.4 ns at the slow corner, so most leaves have
time to spare. Release 1.2 resizes those leaves in place on release 1.1's
routed database, with release 1.1's function, clock entry, trunk,
boundary and cell places. The analysis recommended this lever alone, at an
estimated 5.1 to 6.0 mW.

ECO stage
---------

``make power-eco`` runs ``flow/power_eco.tcl`` on the switch ECO's routed
database (before fill) and ``flow/power_eco_check.tcl`` on its result;
``flow/power_timing.tcl`` holds what both share. A session reads every
mode at the slow, typical and fast corners on its own extraction, scaled
by 1.12 and 0.88 for the slow and fast corners as the sign-off's RC corners
are, with the technology LEF's via resistance. A leaf is a buffer whose net
reaches register clock pins alone; the 684 ``sg13g2_buf_8`` leaves of the
core clock are the candidates.

Every candidate goes to ``sg13g2_buf_2``. Each round then takes a leaf a
size up (``buf_4``, then ``buf_8``) where it breaks a rule:

* its latest sink arrives after release 1.1's latest core sink, in any
  mode at any corner;
* its output slew exceeds 0.2 ns at the slow corner (about 0.13 ns at the
  typical corner, where the specification allows 0.15 ns at a clock pin);
* a setup path under 0.65 ns at the slow corner, or a hold path under
  0.12 ns at the fast corner, loses slack against release 1.1. A setup miss
  raises the launching leaf, a hold miss the capturing one.

The session read release 1.1's worst setup as +0.30 ns and worst hold as
+0.10 ns, where the sign-off reads +0.347 and +0.102, so the floors keep
every path within 0.35 ns of the release's 0.30 ns setup goal as it was.
Only the resized cells are legalized; a smaller cell keeps its origin. The
wires of the nets at their pins, each leaf's own net and the parent net it
hangs on, are removed and routed again, then the check session times the
result by the same rules, with 5 ps allowed for neighbouring nets that the
router moved. Where a breach remains, the parent nets of the leaves in it
go on a kept list, and the next attempt leaves those nets' leaves and
wires as they are (up to three attempts).

Runs
----

Run 24, the first version of the stage, on the development build's release
1.1 layout (rebuilt from commit ed486d7's sources), timed with the
platform's RC settings. It resized 673 leaves and rerouted
770 nets, with no router or antenna violation, and the sign-off command
(``--only frozen,power,slack,clocks,electrical,goals``) gave 52.59 mW,
setup +0.356 ns and hold +0.065 ns. The sign-off's parasitics put the latest
core sink 0.13 ns later than release 1.1's. Seven sinks of
``clkbuf_leaf_663``, a leaf kept at ``buf_8``, arrived 0.17 ns later:
its parent net ``clknet_7_94__f__01829_``, rerouted with the double
spacing of the tree's rule through the full register file, grew from 966 to
1,193 um and changed layer through 127 segments where it had 28. The
extraction of that net::

    sign-off, typical SPEF   R 2,614 ohm over 75 resistors   C 0.156 pF
    stage's own extraction   R   744 ohm over 25 resistors   C 0.164 pF

The platform's RC settings give each via 2 ohm, a tenth of the 20 ohm
that the technology LEF states and the sign-off's extraction takes. The
stage, and the clock report, therefore saw the detour as 0.026 ns. Both
now take the LEF's via resistance (``flow/cut_resistance.tcl``), and the
routed result is checked in a session of its own.

Run 25, on the development build of commit 62c1809. The first attempt
resized 682 leaves and rerouted 780 nets; its check found 21 breaches,
leaves 663 and 664 late by up to 0.12 ns again and two hold paths at
+0.096 ns into the register file, and kept three parent nets
(``clknet_7_51``, ``_59`` and ``_94``). The second attempt kept their 21
leaves and passed::

    power eco: round 1, 34 breaches, 15 leaves a size up, 0 left
    power eco: round 4, 0 breaches, 0 leaves a size up, 0 left
    power eco: leaf sizes sg13g2_buf_2 646 sg13g2_buf_4 15 sg13g2_buf_8 2
    power eco: 661 cells resized, 0 moved, 756 nets rerouted
    [INFO GRT-0752] Incremental routing of 756 nets left an overflow of 598.
    [INFO GRT-9010] 248 gcell edges exceed the adjusted capacity by 420 tracks;
      all have free tracks.
    power eco: rerouted nets 85085 um before, 86798 um after
    power eco: func_b_slow latest core clock sink 7.7846 ns before, 7.7760 ns routed
    power eco: the routed layout keeps every rule

The router cleared the 973 violations of its first pass. The sign-off
command on this layout (``--only`` as above, with ``routing`` and
``antenna``) gave 52.675 mW, the figures in the table below.

Run 26, ``make signoff`` in a clean checkout of commit e4c918d with
``build/`` empty, ended with exit status 0: release 1.0's whole sign-off
``SIGNOFF PASS`` (30 passed), every own check of releases 1.0, 1.1 and 1.2
passed or listed, the clock report's insertion miss standing in
``signoff/pending`` in all three. Its power ECO stage repeated run 25
exactly: the same three parent nets kept in its second attempt, 661 leaves
resized, 756 nets rerouted, and a DEF equal byte for byte to run 25's (the
GDS equal by KLayout's ``strmcmp``).

Run 27, ``signoff run signoff/boarfish_power_eco.toml --release`` on that
build, started once ``make signoff`` had built the power ECO's layout. Its
first pass gave 30 checks passed and failed ``record`` alone, since
``runs/signoff.csv`` had no row for the new configuration. ``--record``
with ``--only`` on the checks that give the main figures wrote the row
(commit c9646ca), and the release run was started again on the same build:
``SIGNOFF PASS``, 31 checks passed (record 19 of 19, goals 13 of 13,
frozen 8 of 8), not applicable: rebuilt, levels, faults. Every figure but
a simulation time equals the first pass's::

    PASS  drc          3 of 3 items passed, 3563 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS boarfish-power_eco: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

Release 1.1 from its release run (commit 8742a94); release 1.2 from run
27, power from the sign-off's typical corner, clock report from run 26's
own checks and the fill estimate from the sign-off parasitics of run 25,
whose layout is the same:

================================== ============== ==============
figure                             release 1.1    release 1.2
================================== ============== ==============
power, workload                    58.359 mW      52.675 mW
internal / switching / leakage     42.68 / 15.66  37.69 / 14.97
                                   / 0.018        / 0.017
clock network                      16.529         11.320
registers                          30.720         30.246
logic / macros / pads              0.424 / 0.028  0.424 / 0.028
                                   / 10.658       / 10.658
operand spine (unit, with tree)    13.535         11.916
register file                      6.701          6.042
lanes (8 banks)                    7.818          7.341
shared tree levels                 8.053          5.625
leaf buffers, level 7              11.0 (704      6.49 (646 buf_2,
                                   buf_8)         15 buf_4, 43 buf_8)
setup, slow: func_a, func_b, shift +0.347 +0.749  +0.358 +0.747
                                   +0.441         +0.443
hold, fast, every mode             +0.102         +0.102
cells resized / removed / moved    (17 added)     661 / 0 / 0
nets rerouted (sign-off count)     78             1,297 (756 with
                                                  changed pins)
wire length                        4,676,856 um   4,679,290 um
clock slew, typical                69 ps          121 ps
insertion, slow, 0.8 ns edge       3.537 3.558    3.526 3.547
(func_a, func_b, shift)            2.568          2.557
core skew, slow / typ / fast       0.246 0.202    0.265 0.196
                                   0.179          0.169
transmit group spread              0.006          0.006
fill estimate, setup func_a        +0.294 (1.0)   +0.305
fill bound, setup func_a           -0.370 (1.0)   -0.348
================================== ============== ==============

Release 1.1's insertion and skew in the table are the clock report's with
the LEF's via resistance, on run 26's release 1.1 layout. IR drop, DRC
and LVS of release 1.2: 0.32% (3.8 mV, release 1.1 0.36%), no marker, and
25 of 25 items. Every slack of the sign-off, in ns:

=================== ======== ========
slack               1.1      1.2
=================== ======== ========
setup, func_a, slow +0.347   +0.358
setup, func_a, typ  +0.908   +0.909
setup, func_a, fast +0.977   +0.977
setup, func_b, slow +0.749   +0.747
setup, func_b, typ  +1.257   +1.256
setup, func_b, fast +1.532   +1.531
setup, shift, slow  +0.441   +0.443
setup, shift, typ   +1.090   +1.091
setup, shift, fast  +1.448   +1.448
hold, func_a, slow  +0.367   +0.323
hold, func_a, typ   +0.207   +0.206
hold, func_a, fast  +0.102   +0.102
hold, func_b, slow  +0.367   +0.323
hold, func_b, typ   +0.207   +0.206
hold, func_b, fast  +0.102   +0.102
hold, shift, slow   +0.340   +0.306
hold, shift, typ    +0.192   +0.180
hold, shift, fast   +0.102   +0.102
=================== ======== ========

The fill estimate of ``runs/closure-paths.rst`` on release 1.2 (per-net
estimate and bound from the sign-off's slow parasitics, the final DEF and
the filled GDS, timed at the slow corner):

=============== ========== ================= ===============
figure          no fill    estimate, per net bound
=============== ========== ================= ===============
setup, func_a   +0.358     +0.305            -0.348 (TNS -1.64)
setup, func_b   +0.747     +0.736            +0.453
setup, shift    +0.443     +0.435            +0.334
hold, slow      +0.323     +0.322            +0.324
=============== ========== ================= ===============

The estimate adds 24.8 pF, and the bound 209.2 pF, before the corner's
factor. Setup stays positive in every mode under the estimate.

The kit's extra rules ran once on release 1.2's GDS, beside the release
run (``runs/drc-extra.rst``). The floorplan check reads a placed layout;
on release 1.2's final DEF it passes 116 of 117 checks and reads 69.1%
utilization against the placement target of 66% +- 1% (release 1.1's
final DEF: 69.7%), because tree and repair cells count there. The
placement is release 1.1's, which the ``[frozen]`` table holds.

Expected against measured
-------------------------

=========================================== ============= ===========
lever                                       expected (mW) measured
=========================================== ============= ===========
(a) leaves on early branches to buf_2/buf_4 5.11 to 5.98  5.68
(b) middle level                            0.61 to 0.83  not applied
(c) data-path cells with setup to spare     at most 0.32  not applied
(d) hold and repair buffers                 at most 0.11  not applied
(e) default rule on leaf nets               none          not applied
(f) clock gating of spine and register file up to 20      left for an
                                                          RTL release
=========================================== ============= ===========

Of the 5.68 mW, 4.47 mW come off the leaves themselves, 0.73 mW off the
level above them, whose nets now carry smaller input pins, and 0.47 mW off
the registers.

Not checked
-----------

* The fill estimate and bound were timed at the slow corner only, with
  analytic capacitance per um; they are estimates.
* The release run was started before ``make signoff`` had ended, once the
  power ECO's layout was built, as release 1.1's was.
* The kept list depends on where the router detours a parent net. A second
  attempt kept three nets here; a layout that needs more than three
  attempts stops the stage.
* Switching the leaves' nets to another rule, the middle level and the
  data path were not tried.
