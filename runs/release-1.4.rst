Release 1.4
===========

Release 1.4 repairs four defects of the RTL by a functional ECO on release
1.3's routed database (``make repair-eco``), as release 1.1 was built. The
repairs are a second patch on release 1.1's sources
(``eco/reset_repairs.patch``), and the layout keeps release 1.3's clock
tree, cell places and wires but for the logic that the patch changes.

Defects and repairs
-------------------

Each defect has a bench test (or, for the fourth, an assertion) that fails
on release 1.3's sources and passes on the repaired ones. The runs below
were made with the simulator on the sources of each release, the tests as
committed in 739272f (run one by one; release 1.4's bench list pairs each
with a related test, commit 55660d7).

================================= =========================================== ===========================================
test                              release 1.3's sources                       repaired sources
================================= =========================================== ===========================================
``ring_reset_frame``              FAIL: ``ring_frame_out`` high for 934       pass
                                  ring cycles after the release, 2 frames
                                  out, ``LIMIT_MIN[0..13]`` written
``table_steps_close``             FAIL: ``TABLE_INDEX`` 2 after 20 frames,    pass
                                  3 expected
``soft_reset_long``               FAIL: ``LOST`` +34 for 290 frames,          pass
                                  ``TABLE_INDEX`` 11 for 7
``soft_reset_timing``             ports pass; the reset control unit's        pass, assertion silent
                                  assertion, added to release 1.3's unit,
                                  fires at every soft reset (1 to 6 ns after
                                  a core edge)
================================= =========================================== ===========================================

The twelve tests of release 1.3 pass on the repaired sources, with
``FIGURE update_cycles 252`` and ``FIGURE latency_cycles 235`` as before.

Ring strobe after ``rst_n``. The forwarding chain and the input position
registers took ``ring_frame_in`` from the first ring edge after the ring
domain's release, so the rest of a frame cut by ``rst_n`` left as a frame
and was decoded here. The strobe's input register now takes
``ring_frame_in`` only once a register cleared by the ring reset has seen
it low, which is also the only change to the ring node.

Close table steps. Each step started a restoring division from the index
as it stood, so a step during a running division dropped the delta of the
one before. A step now registers its delta and starts a division in the
next cycle; a step that comes while a division runs is kept, and the kept
deltas are added in one more division that starts in the cycle after the
running one ends. A write of ``TABLE_INDEX`` lands one cycle after the
access and drops the deltas kept before it. The busy flag that the
sequencer and the register file wait on stays a single register, so their
logic is unchanged. The first layout of this change missed setup by 1.3 ns
on the path from ``last_sequence`` through the delta and the modulo sum,
which is why the delta is registered.

Long soft resets. The index took its delta from the deframer's 8-bit
sequence number, so 256 or more frames at the pins with no trailer
reaching the core were counted mod 256. The deframer's count now crosses
to the core as its top two bits in Gray code, through two-stage
synchronizers. While the elastic buffer is empty, the core counts the
frames two blocks of 64 behind the newest as lost and steps the index by
them, so that the distance from the last step to the next frame stays
under 256 whatever the length of the gap. While frames reach the core, two
steps are always far fewer than 256 frames apart (the age rule drops a
waiting frame after 16 core cycles). The 290-frame case crosses four of
these blocks.

Soft reset timing. ``CONTROL`` bit 0, a ring register, cleared the core
datapath reset synchronizer asynchronously, so the datapath reset fell at
any moment against the core clock while kept registers (the table index,
the gain set and pending swap, the event counters) loaded from registers
that it clears. The bit now enters the core through a two-stage
synchronizer, whose output clears the datapath reset synchronizer's stages
on a core edge; ``rst_n`` alone clears them asynchronously, and test mode
still passes ``rst_n`` through. The crossings file of this release
(``signoff/crossings_1_4.toml``) lists the bit and the Gray-coded count as
synchroniser crossings and gives the datapath reset its clear.

Layout
------

``flow/repair_patch.py`` reads the repaired netlist and takes 129
registers and kit cells whose inputs change (the table index, the ring
strobe's input register, the datapath reset synchronizer, and 58 new
registers) with the 586 synthesized gates of their input cones.
``flow/repair_eco.tcl`` removes the old cones where nothing else uses them
(339 cells), places the new logic around the cells that it joins and
legalizes it with every other cell locked, and reroutes the nets whose
pins changed. A second session runs the flow's routed repair stage
(``flow/eco.tcl``) with every released cell and every untouched net held,
so that only the new logic is sized and buffered. The whole stage takes
under a minute on 8 threads.

Five development layouts were judged on the way with the sign-off's
slack, electrical, clocks, frozen and equivalence checks (rows 78 to 82 of
the runs table):

=== ============================================================ =====================================================
run change                                                       result
=== ============================================================ =====================================================
1   first patch, no timing repair                                setup -4.17 ns (write decode and a three-input sum in
                                                                 one cycle), hold -1.51 ns (the old cone's hold
                                                                 buffers at the ring input went with it), 6 pins over
                                                                 the fanout limit, reset crossing not recognised
2   registered write, two-input sum; the flow's routed repair    setup -1.31 ns (delta and sum in one cycle), one
    on the held design                                           SRAM output over its load, 1,060 registers differ in
                                                                 equivalence (the busy flag had become logic on
                                                                 three registers)
3   step's delta registered, busy flag one register; the         setup +0.14 ns, hold +0.046 ns, clock slew 383 ps: a
    placer spreads the new cells                                 new register hung on a leaf 600 um away
4   clocks and repeated nets joined after placement              hold -0.010 ns at the slow corner: new sinks 100 to
                                                                 620 um from their leaves slowed those leaves
5   new registers grouped on 13 leaf buffers of their own        slack, electrical, clocks, frozen and equivalence
                                                                 pass
=== ============================================================ =====================================================

Against release 1.3, release 1.4 adds 697 cells (586 gates and 58
registers of the patch, 13 leaf buffers and 40 buffers of the timing
repair) and removes 339; no cell of release 1.3 moves or changes size, and
1,510 nets are rerouted, the router's neighbours included. The new leaf
buffers hang on nets of the level above the leaves that had room, each
within 170 um of a sibling.

Sign-off
--------

Commit db1c360, in a clean checkout with ``build/`` empty: ``make
repair-eco`` built releases 1.0 to 1.4 in 1,322 s (22 minutes), its
repair ECO stage repeating the development build's DEF byte for byte. The
README's picture is drawn from the release checkout's DEF. ``make -k repair-checks`` passed in 395 s. ``signoff
run signoff/boarfish_repair_eco.toml --record`` on that build ended
``SIGNOFF PASS`` with 29 checks passed (3,316 s; lock not applicable,
since no lock folder stood beside the checkout), and its row was
committed as d4ec7a0 in the release checkout. ``signoff run
signoff/boarfish_repair_eco.toml --release`` on the same build, with the
lock folder beside it, ended ``SIGNOFF PASS`` with 31 checks passed
(3,462 s). The kit's extra rules ran beside it on the same GDS with
``signoff/boarfish_repair_eco_extra.toml`` and passed, with the kit's
1,090 Pad.fR markers noted and not counted as before.

============================ ============== ============== =============
figure                       release 1.3    release 1.4    goal
============================ ============== ============== =============
setup func_a / func_b /      +0.359 /       +0.375 /       +0.30
shift, slow (ns)             +0.747 /       +0.747 /
                             +0.442         +0.442
hold, fast (ns)              +0.102         +0.102 func,   +0.08
                                            +0.092 shift
power, workload (mW)         52.664         53.209         53.7
static IR drop               0.32%          0.32%          3%
core clock arrival, slow,    3.062 / 3.078  3.063 / 3.080  3.09 / 3.11
func_a / func_b (ns)
latest core sink, slow,      3.449 / 3.470  3.449 / 3.470  3.5 (target
func_a / func_b (ns)                                       3.45)
core skew slow / typ / fast  0.285 / 0.191  0.285 / 0.191  0.6
(ns)                         / 0.144        / 0.144
core sinks                   7,824          7,879
mutants, all / control       90% / 85%      93.3% / 90%    85% / 70%
coverage, lines / branches   97.7% / 95.2%  97.8% / 94.8%  90%
============================ ============== ============== =============

Power rises by 0.55 mW, of which the 58 registers and 13 leaf buffers
take most: the clock network reads 11.45 mW (release 1.3: 11.3) and the
registers 30.65 mW (30.2). The sign-off's own checks in the release run
also passed for the bench (16 tests in 12 runs), gate-level simulation,
equivalence of the routed with the synthesized netlist, the RTL check,
crossings, frozen, DRC and LVS (25 of 25).

The own checks of the release checkout passed: the clock report
(insertion target of 3.45 ns open as listed, 3.470 ns in func_b, 2.549 ns
in shift, 2.472 ns at most at the typical corner; transmit spread 0.006
ns), layer check, scan flush of six chains (1,519 to 1,524 cycles, as in
release 1.3), four-state reset check on the RTL and the routed netlist,
routed-netlist equivalence against release 1.4's RTL (EQUIVALENT), switch
simulation (23 runs, shortest root phase 3.491 ns, four of four frames
matched and one abandoned) and pulse sweep (seven runs, no miss, longest
stop 38.709 ns), both on the sign-off's parasitics. The floorplan check
reads a placed layout. On the final DEF it passes 116 of 117 checks with
69.46% utilization against the placement target of 66% +- 1% (release
1.3: 69.11%), because the tree, the repair cells and the ECO's cells count
there. The placement is release 1.0's, which the layouts since keep.

Not checked
-----------

* The 58 new registers are not on the scan chains: the ECO adds them as
  plain flip-flops, and the chains and their lengths are release 1.3's.
  Their faults are not covered by scan.
* The block count that keeps the index in step during a long gap was
  simulated across four blocks (290 frames). Gaps of more than 256 frames
  while frames reach the core rest on the age rule's bound, not on a test.
* The timing of the datapath registers' clear arcs into kept registers is
  not reported by the sign-off's timer, which times the clear's release
  (recovery and removal). The clear now starts on a core edge, so it has
  the same cycle as any register output.
* One of the four mutant survivors of release 1.4's draw is new:
  ``buffer_rx_settled`` without its reset. It rests on reading the RTL
  (``mutant-survivors.rst``), not on a test or a proof.
* The fill estimate and its bound were not made again for release 1.4;
  its clock tree and worst paths are release 1.3's.
* The bench names tests of release 1.4 that release 1.3's configuration
  does not run. Run on release 1.3's sources, they fail as the table
  above shows.
