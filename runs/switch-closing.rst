Reference switch simulation, closing version
============================================

``make switch-sim`` writes the routed netlist and, at the slow, typical and
fast corners, an SDF file from the routed database with extracted wires. One
testbench (``tests/switch_sim_tb.sv``) runs on the RTL without delays and on
the netlist with delays, maximum at the slow and typical corners and minimum
at the fast one. ``tests/switch_sim_check.py`` then reads every log and
prints the tables below. Each corner runs twice, with the slowest board edge
at the reference pads and, as ``slow-sharp``, ``typ-sharp`` and
``fast-sharp``, with the fastest that the pad's tables hold.

Switch run
----------

Both references run from power-up, each from its own start phase drawn from
the seed, so their phase drifts through the run. ``rx_clk`` runs 300 ppm
slow of twice the selected reference period and follows ``ref_sel`` between
frames, and the ring stays idle. ``rst_n`` is held low for 2 us on
``ref_a``. Measurement frames then follow at the update interval of 252 core
cycles, taken on ``ref_b`` wherever a switch can fall inside the interval.

==================== ==========================================================
event                moment
==================== ==========================================================
frame 0              first frame after the release, on ``ref_a``
frame 1              one interval of ``ref_a`` later
switch to ``ref_b``  1 us after frame 1 starts, with its update running
frames 2 and 3       one interval of ``ref_b`` apart
switch to ``ref_a``  five ``tx_clk`` periods into drive frame 2, while frame 3
                     arrives
frame 4              17 words, sent once drive frame 3 is out
==================== ==========================================================

Frame 4 is sent with the array idle, so it cannot age, and the frame check
must abandon it with no drive frame. The chip's ``ABANDONED`` counter is not
read, because a ring read takes 13 us at 10 MHz.

Power-up runs
-------------

For each strap value the selected reference runs and the other one is held
low, and in a second run high, from time 0. ``rst_n`` is low from time 0 for
2 us, and two frames follow one interval apart, on the selected reference.

Checks
------

The core root is the output of ``u_controller.u_core_clock_mux.u_mux``. Every
phase between two edges at known levels is judged, from the first such edge
after power-up, and both levels are judged alike. The first edge of a
reference at the root is the earliest edge from which every edge lies one
period of that reference after the edge two before it. Neither depends on
which pad edge makes the root's rising edge.

================================ ==================================================
check                            limit
================================ ==================================================
every root phase, high and low   3.4 ns at least
root level after its first edge  never unknown
drive frames                     k-th frame equal to the k-th good measurement frame's
                                 words from the reference model's workload case
short frame                      no drive frame
start from power-up              4 periods of the selected reference plus 3.5 ns
each switch                      3 periods of each reference plus 3.5 ns (52.13 ns)
each switch                      an update or a drive frame in flight
tx pins against rising tx_clk    setup 6.0 ns, hold 1.5 ns, never unknown,
                                 ``tx_data`` 0 outside frames
ring outputs                     low
timing checks after the release  none, except at a synchronizer's first stage,
                                 a scan lockup latch or the sequencer's peek
                                 register (see below)
SDF annotation                   every cell, path and check; unresolved wires only
                                 to cells left out of the netlist
================================ ==================================================

The 3.5 ns on top of the reference periods is the specification's insertion
limit, which stands in for the pads and the clock path to the root. The
checker judges the phases, frames, start and switch times again from the
log lines, and fails on a missing or cut log, an unknown line, a non-zero
exit and a run that exceeds ``SWITCH_TIMEOUT`` (900 s).

The simulator switches a pin in zero time, so the board's edge enters
through the SDF. The SDF script sets a 1.07 ns transition (10% to 90%, the
0.8 ns from 20% to 80% that the board may drive) or a 0.12 ns one at both
reference pads, with no board-side delay. Other inputs keep the
constraints' driving cell.

The sequencer's peek register loads the elastic buffer's entry at the peek
address every cycle, also while the receive side still writes that entry,
and its value is used only with ``peek_valid``, which the synchronized write
pointer sets two core cycles after the write at the earliest. Its setup
checks are counted apart. On the slow corner this register missed setup by
37 and 70 ps in one run, while its entry was being written.

Results
-------

Layout of commit 2ed53fa, seed 1, on 4 threads (times in ns):

========== ====== ===== ===== ==== ======= ========= ====== ====== ======
run        delays high  low   sent matched abandoned start  A to B B to A
========== ====== ===== ===== ==== ======= ========= ====== ====== ======
rtl        none   3.846 3.846 5    4       1         24.799 34.414 40.336
slow       max    3.698 3.994 5    4       1         26.672 36.297 41.645
typ        max    3.528 4.164 5    4       1         26.213 35.835 36.365
fast       min    3.489 4.203 5    4       1         25.893 35.517 37.562
slow-sharp max    4.120 3.572 5    4       1         26.240 35.864 41.646
typ-sharp  max    3.995 3.697 5    4       1         25.742 35.365 36.364
fast-sharp min    3.972 3.720 5    4       1         25.406 35.030 37.562
========== ====== ===== ===== ==== ======= ========= ====== ====== ======

The shortest root phase is 3.489 ns (fast corner, slowest edge), and the
shortest at the fastest edge 3.572 ns (slow corner). Every drive frame
matched and the short frame was abandoned in every run. The static level of
the unselected reference changed no figure of the power-up runs (slowest
edge), so each row stands for both:

======= ====== ===== ===== ======= ======
corner  strap  high  low   matched start
======= ====== ===== ===== ======= ======
rtl     ref_a  3.846 3.846 2 of 2  24.799
rtl     ref_b  4.259 4.259 2 of 2  29.259
slow    ref_a  3.698 3.994 2 of 2  26.672
slow    ref_b  4.056 4.462 2 of 2  31.142
typ     ref_a  3.528 4.164 2 of 2  26.213
typ     ref_b  3.908 4.610 2 of 2  30.680
fast    ref_a  3.489 4.203 2 of 2  25.893
fast    ref_b  3.882 4.636 2 of 2  30.362
======= ====== ===== ===== ======= ======

Every one of the 23 runs passed. Timing checks after the release were at
synchronizer first stages (at most 5 a run) and at the peek register (at
most 2 a run, slow corner). The whole command took about 8 minutes on 4
threads.

The first version of these figures, on the layout of 6cc6119 with the AND
stage, gave 3.626, 3.473 and 3.459 ns at the slow, typical and fast corners,
at the slowest edge alone.

Bad inputs
----------

Each check was seen to fail. The testbench takes the faults as plusargs
(in ``SWITCH_ARGS``). Most ran on the RTL, and the marked ones on the netlist
with delays as well.

================================================= ==============================================
input                                             failed with
================================================= ==============================================
root forced low for 1 ns (also fast netlist)      high and low phase of 1.000 ns
root forced unknown for 1 ns (also slow netlist)  core clock root is x
expected drive word flipped (also fast netlist)   drive frame 2 word 4 mismatch
frame 4 sent whole                                drive frame answers no good frame
tx and ring pins forced (also slow netlist)       frame of 1 word, data outside a frame,
                                                  unknown at rising tx_clk, setup and hold
                                                  1.000 ns, ring outputs high
switch before frame 0                             no update in flight
ref_b stopped before the first switch             root never settles on ref_b
ref_b paused 60 ns at the first switch            switch took 77.378 ns
both references static (also slow netlist)        root never settles, no drive frame
references delayed 100 ns                         start took 124.799 ns
phase limit lowered to 2.0 ns                     checker: judged against 2.000 ns
unknown scenario                                  exit 1 before the end of the run
testbench time limit of 5 us                      exit 1 before the end of the run
case files not found                              case words unreadable
time-out of 4 s (fast netlist, ``make``)          ran out of time
missing or cut log, extra line                    cannot be judged, unparsed line
SDF cell, path or wire count changed              cannot be judged
violation row after the release                   timing check miss
================================================= ==============================================

Open
----

* Abandonment is inferred at the pins, since ``ABANDONED`` is not read.
* One seed was run, so each switch was seen at one phase of the two
  references. Other phases need other values of ``BENCH_SEED``. The review
  of the clock entry (design review row 23) stepped the change across both
  references' phases with a testbench of its own, which is not committed.
* A pulse shorter than a cell's delay is filtered by the simulator on its
  way to the root, so a glitch inside the switch may not reach the root.
* The ring is idle and test mode is off in every run. Power-up runs use the
  slowest edge only.
* The peek register's setup checks are allowed by reasoning from the
  crossing, not by a check of ``peek_valid`` at each event.
