First whole sign-off runs
=========================

The first whole run (commit 7f58f96's layout before its hold repair) read
the routed DEF without the pad cells' and bond pads' LEFs: every layout,
timing and deck check stopped with::

    [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70) for instance (IO_BOND_u_pad_iovdd_east_0)

The sign-off configuration now lists the kit's technology, standard-cell,
I/O and bond pad LEFs under ``[platform]``. With that, placement, grid and
macros passed on the same DEF.

The second whole run (commit 7f58f96, hold repair in, ``--record``) ran
every check but the decks' extra rules, which had taken 30 minutes on one
core when it was stopped to take the next layout. Its lines, in short::

    PASS  placement    3 of 3      PASS  grid         11 of 11
    PASS  antenna      1 of 1      PASS  macros       15 of 15
    PASS  equiv        6 of 6      PASS  rtl          7 of 7
    PASS  bench        19 of 19    PASS  coverage     3 of 3
    PASS  gatesim      24 of 24    PASS  mutants      3 of 3
    PASS  parasitics   3 of 3      PASS  electrical   28 of 28
    PASS  corners      15 of 15    PASS  constrained  26 of 26
    PASS  clocks       33 of 33    PASS  sdc          33 of 33
    PASS  exceptions   3 of 3      PASS  lvs          25 of 25
    FAIL  structure    4 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, ...
    FAIL  crossings    828 crossings with no [[crossing]] entry
    FAIL  slack        setup/func_a/slow_1p08V_125C: -0.14205 ns, u_update_engine.access_address[0] to u_spine.operand[9]
    FAIL  routing      top_layer: 64 nets above Metal5: ref_a on TopMetal2 at 1288.000 2480.000 um, ...
    FAIL  power        the workload test=workload runs ring_clk at 20 ns, and the mode func_a signs it off at 100 ns
    ERROR ir           the workload's power is not known

The decks' main rules had finished: the back-end deck gave only Pad.fR
markers (the kit's bond pad against its I/O cell, 1,090, which the sign-off
notes and does not count), and the density deck 30 markers (26 M2Fil.h,
AFil.g, GFil.g, M1.j, M2.j), since the flow places no density fill yet.

What followed: the spine read select is registered (slack), the bench takes
``+ring_load_ns`` so that the power run keeps ring_clk at 100 ns (power and
IR), the crossings are listed with their schemes and reasons, and the lockup
latches are allowed. The signal ports' top layer is a bond pad on TopMetal2
by the kit's drawing and stands in signoff/pending, as does the density fill.
``signoff-second.rst`` has the run on the layout that followed.
