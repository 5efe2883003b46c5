Clock switch ECO and release 1.1
================================

Runs 22 and 23 in the table. Release 1.0's clock switch gated each side's request
only by the other side's enable register, which trails that side's request
by two synchronizer stages. A ``ref_sel`` change reversed during a
hand-over could therefore start both sides, and the core clock showed
phases of about 1 ns (design review row 21). Release 1.1 gives each side a
hand-over chain of sample, confirm and settle registers ahead of its
enable. A side asks only while the other side's whole chain is clear and
confirms a cycle later only if it still is, so at most one side holds a
confirm, settle or enable (the specification's Clock switch section).

The change is a patch (``eco/switch_request.patch``) on a copy of the
frozen sources: the switch's request logic, a 2 ns bound with no hold check
on the new crossings between the references in all three modes, and nine
``ref_sel`` pulses per reference added to the testbench's ``switch`` run.
``make layout`` still builds release 1.0. The ECO stage
(``make switch-eco``) synthesizes the patched RTL, takes the switch's new
registers and their fan-in from that netlist, finds the old request cells
in release 1.0's routed database by query, replaces them, legalizes only
the new cells with every other cell locked, reroutes the nets whose pins
changed, and runs the flow's fill, report and GDS steps on the result.

ECO stage
---------

From the stage's log in the release checkout (commit 8742a94; the run of
commit fad8135 printed the same)::

    switch eco: removing 8 cells: _42769_ _42770_ hold22832 hold22833
      u_controller.u_clock_switch.u_sync_{a,b}.stage_{1,2}$_DFF_PN0_
    switch eco: 17 cells added, 8 removed, 0 moved, 24 nets rerouted
    [WARNING DPL-9537] On the routed layout 7 cell(s) moved over 12 rows,
      u_controller.u_clock_switch.sample_b$_DFF_PN0_ by 84.6 um, since no
      place was free nearer.
    [INFO DRT-0199]   Number of violations = 44.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.    (fifth pass)

The new cells are six registers and eleven gates of the patched RTL's
netlist. The die centre around the switch is full, so seven of them sit up
to 85 um from the switch; the crossing paths take at most 1.28 ns at the
slow corner against the 2 ns bound. The router cleared the 44 violations
of its first pass by rerouting neighbouring nets in small windows: the
sign-off counts 78 rerouted nets, the 24 whose pins changed and 54 others,
among them the switch's own gate and merge nets and a few clock tree leaf
nets. The insertion and skew below show no change from that.

Two faults were found and mended before the release run. The first ECO
started from the filled database, and its new wires ran beside the
released metal fill: the kit's deck found 10 fill-to-metal spacing markers
(M3Fil.c, M4Fil.c, M5Fil.c). The ECO now starts before fill and the flow
fills the rerouted design again. The switch simulation and its checker
judged start and switch times by release 1.0's bounds, which release 1.1's
longer chain exceeds by up to 5.7 ns; both now take the switch's bounds,
release 1.0's by default.

Before and after
----------------

Release 1.0 from the closing sign-off (``signoff-closing.rst``), release
1.1 from ``signoff run signoff/boarfish_switch_eco.toml --release`` in the
clean checkout of commit 8742a94 after ``make signoff``. The earlier run on
commit fad8135 gave the same figures.

========================== =============== ===============
figure                     release 1.0     release 1.1
========================== =============== ===============
cells added                                17
cells removed                              8
cells resized                              0
cells moved                                0
nets rerouted                              78
setup / hold, func_a, slow +0.348 / +0.354 +0.347 / +0.367
setup / hold, func_a, typ  +0.908 / +0.202 +0.908 / +0.207
setup / hold, func_a, fast +0.977 / +0.102 +0.977 / +0.102
setup / hold, func_b, slow +1.149 / +0.354 +0.749 / +0.367
setup / hold, func_b, typ  +1.685 / +0.202 +1.257 / +0.207
setup / hold, func_b, fast +1.754 / +0.102 +1.532 / +0.102
setup / hold, shift, slow  +2.745 / +0.330 +0.441 / +0.340
setup / hold, shift, typ   +3.091 / +0.187 +1.090 / +0.192
setup / hold, shift, fast  +3.252 / +0.102 +1.448 / +0.102
placed cells               69,100          69,109
synthesized cells          56,057          56,008
cell area (um2)            1,143,517       1,143,691
power (mW)                 58.3            58.4
static IR drop (%)         0.36            0.36
========================== =============== ===============

Setup in func_b and shift is now set by the switch's crossings, which the
2 ns bound times (release 1.0 had no such bound in func_b and one of a whole
period in shift). DRC with seal ring and fill: 0 markers (the kit's 1,090
Pad.fR markers of bond pad against I/O cell not counted). LVS 25 of 25,
equivalence with the resynthesized netlist and the patched RTL passed,
bench 19 of 19, coverage 97.7% of lines and 95.2% of branches, mutants
86.7% and control mutants 85%. Clock report on the ECO layout,
slow corner, 0.8 ns edge: insertion 3.425 ns func_a (3.427 in release 1.0),
3.436 func_b, 2.404 shift (2.411), core skew 0.219 ns and transmit spread
0.006 ns as before.

The first release run, on commit fad8135, ended ``SIGNOFF FAIL`` on
``record`` alone: the sum of the constraints' maximum delays (75.902 ns)
had been recorded as 73.902 by a run made before the crossing bound was
tightened from 7.692 to 2 ns. The record was renewed with ``--only
exceptions --record``. The release was then run again from the start, in a
new clean checkout of commit 8742a94 with ``build/`` empty: ``make
signoff`` ended with exit status 0 (release 1.0's sign-off ``SIGNOFF PASS``,
30 passed, and every own check of both layouts passed), and the release
run, started once the ECO layout was built, ended::

    PASS  frozen       7 of 7 items passed, 404 s
    PASS  slack        63 of 63 items passed, 540 s
    PASS  mutants      3 of 3 items passed, 1763 s
    PASS  lvs          25 of 25 items passed, 2523 s
    PASS  drc          3 of 3 items passed, 3580 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS boarfish-switch_eco: 31 passed; not applicable: rebuilt,
    levels, faults

Formal proof
------------

``make switch-proof`` runs one SymbiYosys job with two tasks in the
release checkout (a third, below, came later), both
references and ``ref_sel`` and ``rst_n`` free at every step. Every register
that samples the other side or the strap may take its input of the step
before when that input has just changed (a metastable first stage resolving
either way). It asserts that the enables are never both set, and that each
changes only while its reference is low or falls through its side's clear.

=============== ================================================ ========
task            result                                           wall
=============== ================================================ ========
release 1.1     PASS, k-induction (closes at depth 3, run at 20) 0.5 s
release 1.1 dip FAIL in the basecase at step 4, as expected      0.3 s
release 1.0     FAIL in the basecase at step 5, as expected      0.4 s
=============== ================================================ ========

Release 1.0's counterexample needs no metastability: side A powers up
with a request in its synchronizer and its enable clear, ``ref_sel``
changes to B as ``rst_n`` rises, B's request enters its synchronizer
because ``enable_a`` is still 0, ``enable_a`` rises at step 3 and
``enable_b`` at step 5 with ``enable_a`` still set. For release 1.1 the
induction needs the invariant that at most one side holds a confirm,
settle or enable, asserted beside the two properties. Each assertion was
seen to fail on a broken copy. The model treats the ``busy`` OR as free of
glitches, so the dip of design review row 24 is not covered.

The task ``release_1_1_dip`` (added after the release run, commit 8e3e641)
maps each ``busy`` OR to a model that may read 0 for one step where one of
its registers falls and none holds 1 across the step. A copy with the dip
forced off passed by induction, so the mapping alone changes nothing.
With the dip free it fails at step 4 with both sides holding a confirm:

==== ===== =========== ======================================================
step edge  ``ref_sel`` event
==== ===== =========== ======================================================
0          1           ``rst_n`` low for this step only; B, selected, holds
                       settle from power-up
1    B     0           B's settle falls as its sample rises: B's ``busy`` dips
2    A     0           A reads the dip and sets its sample: both samples set
3    B     1           B's sample reads A busy, its confirm the older value:
                       sample 0, confirm 1, and B's ``busy`` dips
4    A     0           A reads the dip and confirms
==== ===== =========== ======================================================

Each dip is read by the other side's edge in the very next step, and the
split at step 3 needs B's edge just after A's edge of step 2. A's edges of
steps 2 and 4 are then a period apart with B's edge close to both, which
the 2 ns crossing bound and periods of 7.692 and 8.518 ns exclude, as the
specification's Mutual exclusion subsection argues. The one-step reset is
also shorter than the specification's 2 us minimum, in which B's chain
settles while A is held cleared. The untimed model cannot express either
bound, so ``make switch-proof`` requires this task to fail and the dip
stays argued, not proved.

Pulse sweep
-----------

In the release checkout, ``make eco-switch-sweep`` and ``make switch-sweep-1-0`` sweep ``ref_sel``
pulses of 1 to 40 ns in 0.5 ns steps and 40 to 100 ns in 2 ns steps, in
both directions, at four phases of both references (872 pulses a run), on
the clock entry cut from each routed netlist (105 cells for 1.1, 96 for
1.0, every one annotated from the full SDF) at three corners and both board
edges. Shortest root phases and longest stop (ns):

============ ============================== ===============================
run          release 1.1                    release 1.0
             high / low / stop / misses     high / low / both set / misses
============ ============================== ===============================
RTL          3.846 / 3.846 / 38.331 / 0     3.846 / 0.069 / 79 / 79
slow         3.701 / 3.991 / 38.534 / 0     3.698 / 0.158 / 85 / 85
typical      3.533 / 4.159 / 38.680 / 0     3.528 / 0.119 / 77 / 77
fast         3.491 / 4.201 / 38.709 / 0     3.489 / 0.108 / 77 / 77
slow, sharp  4.123 / 3.569 / 38.111 / 0     4.120 / 0.192 / 89 / 89
typ, sharp   4.000 / 3.692 / 38.214 / 0     3.995 / 0.087 / 82 / 82
fast, sharp  3.974 / 3.718 / 38.226 / 0     3.972 / 0.048 / 77 / 77
============ ============================== ===============================

Release 1.0 misses at every corner with pulses of 13 to 39 ns, every miss a
window with both enables set. Release 1.1 has none; its longest stop is
within five periods of the reference that resumes (38.5 and 42.6 ns) plus
0.5 ns, which the sweep checks. No run of either release set both samples
of 1.1 at once, so the 77.1 ns bound of that case was not exercised.

Switch simulation
-----------------

``make eco-switch-sim`` runs the closing switch simulation on the ECO's
routed netlist with SDF at three corners and both board edges, and the
power-up runs with one reference static, against release 1.1's hand-over
bounds. All 23 runs pass: shortest root phase 3.491 ns (fast corner,
0.8 ns edge) and 3.569 ns with the fastest edge (slow corner), every drive
frame matched (4 of 4, the short frame abandoned), switches of 52.1 to
57.9 ns, power-up starts within 39.7 ns. With release 1.0's bounds the
same logs fail 23 times, which shows that the bounds bite.

Open
----

* The ``busy`` dip of design review row 24 rests on reasoning, not on the
  proof. The proof task that lets ``busy`` dip fails on edge orders that
  the periods exclude (Formal proof above).
* A reference that stops with any register of its chain set blocks the
  other side until ``rst_n`` is low (design review row 27); release 1.0
  recovered without a reset.
* The kit's extra rules ran on the ECO's GDS only as ``--only drc`` with
  ``signoff/boarfish_switch_eco_extra.toml`` (``drc-extra.rst``), not in
  the release run, which leaves them out at this size.
* The sign-off's mutant run on release 1.1 had one survivor that release
  1.0's run did not list: ``ref_a`` inverted at the conditioning stage's
  input (controller.v line 71). It moves the core clock by half a reference
  period against the pad, and the bench judged tx_clk's phases but not
  their place against the reference pins. After the release run the bench
  gained that check (commit f523450): every tx_clk edge must fall in the
  time step of a falling edge of ``ref_a`` or ``ref_b``. ``signoff run
  signoff/boarfish_switch_eco.toml --only bench,mutants`` on that commit
  passed the bench (19 of 19) and caught the mutant in the workload run;
  mutants 90% (27 of 30), control mutants 85% (17 of 20), with the six
  survivors of release 1.0 left (``mutant-survivors.rst``). On the mutant,
  10 of the 12 bench runs fail; the two that run on ``ref_b`` cannot see it.
