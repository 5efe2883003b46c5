Closing sign-off and release
============================

Run 21 in the table. ``make signoff`` ran in a clean checkout of commit
9800f29 with an empty ``build/`` (60 minutes on this machine): synthesis,
the layout with the inverting clock entry, the kept reference inverters,
the ECO repair of setup to 0.65 ns and of hold by endpoint class, the GDS
with seal ring and fill, the whole sign-off, and then every own check.

Whole run
---------

Every check of the sign-off command passed but one::

    FAIL  record       12 of 19 items passed
            fail cell_area_um2: 1.1435e+06, recorded as 1.1771e+06 (within 2.35e+04)
            fail power_mw: 58.336, recorded as 51.404 (within 1.03)
            fail wire_length_um: 4.6769e+06, recorded as 4.7815e+06 (within 9.56e+04)
    SIGNOFF FAIL boarfish (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

The record check holds the main figures to ``runs/signoff.csv``, which run
16 wrote on the layout of 6cc6119. The design moved them on purpose (fewer
hold buffers, a different clock entry and tree), and the command's help asks
for a run with ``--record`` after such a change. ``make signoff`` was run
without it. The whole run was therefore repeated in the same checkout on the
same build with ``signoff run signoff/boarfish.toml --record`` (48 minutes),
which rewrote ``runs/signoff.csv`` and gave::

    SIGNOFF PASS boarfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Its figures equal those of the first run but for the simulator's run time.
The new ``runs/signoff.csv`` is committed as that command wrote it.

Own checks of the same run, all passed: floorplan report (117 of 117), layer
check (2 of 2), clock report (9 of 9 mode and corner rows), scan flush (6
chains of 1,519 to 1,524 registers), four-state reset check (RTL and routed
netlist) and switch simulation (23 runs).

================================== ==========================================
figure                             value
================================== ==========================================
setup slack, slow corner           +0.348 func_a, +1.149 func_b, +2.745 shift
setup slack, typical               +0.908 func_a, +1.685 func_b, +3.091 shift
setup slack, fast                  +0.977 func_a, +1.754 func_b, +3.252 shift
hold slack, fast corner            +0.102 in every mode
hold slack, typical and slow       +0.187 and +0.330 at least
DRC, main rules with fill          0 (1,090 Pad.fR markers of the kit's bond
                                   pads against its I/O cells not counted)
LVS                                25 of 25 items
router and antenna violations      0 and 0
power, workload at 130 MHz         58.3 mW (clock 16.5, pads 10.7)
static IR drop                     0.36% (4.3 mV)
lines, branches covered            97.7%, 95.1%
mutants caught, all and control    90%, 85%
synthesized cells                  56,057
placed cells                       69,100 (1.144 mm2)
die                                6,682,225 um2 (2,585 um square)
update interval, latency           252 cycles, 235 cycles
================================== ==========================================

Power rose from 51.4 to 58.3 mW: the clock network takes 16.5 mW against
10.1, because the tree is built of the 8 and 16 drive cells, with the
non-default rule on every level, and the four reference inverters. The
routed repair added 736 hold buffers against 5,923 (``closure-paths.rst``).

Clock report at the slow corner with the slowest board edge: insertion
3.427 ns in func_a, 3.436 in func_b and 2.411 in shift, core skew 0.219 ns,
transmit spread 0.006 ns; at the typical and fast corners insertion is
2.444 ns at most and skew 0.158 ns at most.

Switch simulation: shortest root phase 3.489 ns (fast corner, 0.8 ns board
edge) and 3.572 ns with the fastest edge (slow corner); every drive frame
matched, the short frame was abandoned in every run, and each power-up run
with the other reference static started the core and matched both frames.

``signoff run signoff/boarfish.toml --release`` then ran in the same
checkout (46 minutes) and gave::

    SIGNOFF PASS boarfish: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

It counts the record check among the 30 passed, and notes that the kit's
extra rules were not run, as for every release of over 10,000 cells; they
ran on their own (below).

Release 1.0
-----------

Release 1.0 is the layout of commit 9800f29 with ``runs/signoff.csv`` as
committed in 58cb3fa. Later commits change documents, records, the mutant
proofs and one reason text of the sign-off configuration, and no input of
the layout or of a check.

Extra rules
-----------

``signoff run signoff/boarfish_extra.toml --only drc`` ran the decks with
``extra_rules = true`` on the same GDS, beside the whole run, in 58
minutes: ``PASS drc 3 of 3 items``, no marker in the six extra-rule reports,
and the 1,090 Pad.fR markers noted and not counted as in the main run
(``drc-extra.rst``).
