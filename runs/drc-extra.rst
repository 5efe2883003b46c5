Off-grid pin markers and the kit's extra rules
==============================================

Sign-off run with the extra rules
---------------------------------

``signoff run signoff/boarfish_extra.toml --only drc`` ran on the final GDS
of commit 9800f29 (the clean checkout of the closing sign-off) with
``extra_rules = true``, in 58 minutes beside the whole sign-off run::

    PASS  drc          3 of 3 items passed, 3519 s
            note: not counted: 1090 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)

The six extra-rule reports, the front-end, well and density reports hold no
marker; the back-end report holds the 1,090 Pad.fR markers that the command
notes and does not count. Its deck reports ``Rule Pad.d1R: 0 error(s)`` and
``Rule Pad.kR: 0 error(s)``. The command reads the kit's bond pads, I/O
cells and SRAMs as black boxes (its note lists them), while the runs by
hand below read them in full with the kit's recommended rules, which is
where those two rules fire. Which of the two differences keeps them out of
the sign-off's count was not looked into.

Release 1.1
-----------

``signoff run signoff/boarfish_switch_eco_extra.toml --only drc`` ran on
the ECO's filled GDS from the release checkout of commit 8742a94 (passed
with ``-D layout=`` set to that checkout's ECO results folder), in 66
minutes beside release 1.1's release run. Its checked GDS compared equal to
the release run's with KLayout's ``strmcmp``::

    PASS  drc          3 of 3 items passed, 3977 s
            note: not counted: 1090 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)

The ECO added no marker: the count and kind of the uncounted markers are
those of release 1.0.

Release 1.2
-----------

``signoff run signoff/boarfish_power_eco_extra.toml --only drc`` ran on
the power ECO's filled GDS of the development build, in 69 minutes beside
release 1.2's release run. That GDS compared equal with KLayout's
``strmcmp`` to the one that the release checkout of commit e4c918d built,
and the two DEFs are equal byte for byte. The GDS that it checked also
compared equal to the one that the release run checked::

    PASS  drc          3 of 3 items passed, 4115 s
            note: not counted: 1090 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)

The resized leaf buffers added no marker.

Release 1.3
-----------

``signoff run signoff/boarfish_clock_eco_extra.toml --only drc`` ran on
the clock ECO's filled GDS of the development build, beside the release
checkout's ``make signoff``. Its first run ended with exit status 1 after
about 45 minutes and printed no check line: its six extra-rule, front-end,
well and back-end decks had ended, one extra-rule deck's log stopped after
its GDS warnings, and no report was written. The cause was not found. The
second run, on the same GDS, passed in 54 minutes::

    PASS  drc          3 of 3 items passed, 3225 s
            note: not counted: 1090 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)

That GDS compared equal with ``strmcmp`` to the one that the release
checkout built (the files are not equal byte for byte), and the two DEFs
are equal byte for byte. The inverter pair added no marker.

Release 2.0 (development build)
-------------------------------

``signoff run signoff/boarfish_gated_extra.toml --only drc`` ran on the
filled GDS of release 2.0's development build (commit eb2bc14, layout
run 9 of ``gated-layout.rst``), beside that build's whole sign-off run,
and passed in 60 minutes with the same uncounted bond pad markers::

    PASS  drc          3 of 3 items passed, 3591 s
            note: not counted: 1090 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)

The new placement, tree and 475 clock gates added no marker. The disk
filled for some minutes during this run and the whole run; both ended
with their reports complete.

The same command passed on the filled GDS of layout runs 40 (commit
fb1c6e3, in 59 minutes) and 41 (commit ce408a9, the current flow, in 55
minutes), each beside its whole sign-off run and with the same uncounted
bond pad markers. Both draw the power ring's TopMetal2 sides 5.0 um
apart (below).

Runs by hand on the layout of 6cc6119
-------------------------------------

The kit's KLayout deck (``run_drc.py`` of the IHP SG13G2 kit, KLayout 0.30.8)
was run by hand on the filled GDS of run 16 (``6_final_fill.gds``, the same
file as the sign-off's input, sha256 adcf7ef5). Its main rules ran in one
process, its density rules and its extra rules (``sg13g2_maximal.drc``) once
each, with the recommended rules included. Every marker was traced to the
cell that draws it.

Off-grid Metal1 pin shapes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The deck's off-grid table reports 12,624 ``metal1_pin_Offgrid`` markers, one
for each vertex of a Metal1 pin box (8/2) that lies off the 5 nm grid. All of
them are inside the kit's own layouts, where these pin boxes are drawn on a
1 nm grid. The drawn Metal1 (8/0) of the same cells is on the grid, and no
other layer has an off-grid marker, so the masks are not affected.

================================ ======================= ========== ========= =======
cell drawing the pin boxes       placed in               per cell   instances markers
================================ ======================= ========== ========= =======
sg13g2_Clamp_P15N15D (2 boxes),  sg13g2_IOPadOut30mA     12         28        336
sg13g2_Clamp_N15N15D (1 box)
RM_IHPSG13_1P_BLDRV (256 boxes)  RM_IHPSG13_1P_256x64    1,024      12        12,288
                                 and 1P_512x64 SRAMs
================================ ======================= ========== ========= =======

The output pads stand on three sides (20 east, 6 south, 2 north), which gives
240, 72 and 24 markers there and none on the west side, where only input and
supply pads stand. The rest lie in the single-port SRAMs of the core. The
two-port SRAM has no off-grid pin box. The main deck reports the same shapes
once for each cell instead (52 markers, of which 24 are in Clamp_P15N15D, 12
in Clamp_N15N15D and 16 in BLDRV).

The pad placement is not the cause. Every pad, corner, I/O filler and bond pad
stands on whole microns in the DEF and in the GDS, and the east pads (R90 at
x = 2,265 um) abut like those of the other sides, each side filled from corner
to corner with no gap and no overlap. One output pad and one single-port SRAM
placed alone in all eight orientations give 12 and 1,024 markers in each. For
comparison, moving the 24 east pads of the ring by 1 nm gives 5.8 million
off-grid markers on 29 layers, all on the east side. The pad ring was
therefore left unchanged.

==================================================== ============== ===============
layout checked with the off-grid table               Metal1 pin     other layers
==================================================== ============== ===============
final GDS of run 16                                  12,624         0
pad ring of run 16 alone                             336            0
floorplan of the working tree, streamed with the     12,624         0
kit's GDS
pad ring of run 16, east pads moved by 1 nm          1,828          5,819,582
one sg13g2_IOPadOut30mA, eight orientations          96             0
one RM_IHPSG13_1P_256x64_c2_bm_bist, eight           8,192          0
orientations
==================================================== ============== ===============

The floorplan stage was run again from the working tree
(``make -f flow/flow.mk floorplan``) and its DEF streamed with the flow's
``def2stream.py`` against the kit's GDS. Its pad ring matches run 16 exactly
(327 pads, corners, fillers and bond pads at the same places).
``flow/check_floorplan.py`` needs a placed DEF and stops on the floorplan DEF
(``FAIL cannot check: _22323_ is not placed``). On the placed DEF of run 16 it
passes 116 of 117 checks, the pad checks among them. The one failure lies
outside the pad ring (``transmit registers, divider and buffer in their group:
1 of 1 members``), and the floorplan DEF of the new run holds all 21 members.

Extra and recommended rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the extra and recommended rules, the deck reports four kinds of marker.
Counts are the deck's own. Pad.fR is counted at every pad, the other three
once for each cell and orientation (the bond pad stands in four).

===================== ========= =============================================== ===============================
rule                  markers   where                                           judgement
===================== ========= =============================================== ===============================
Pad.fR_M2 to _TM2     1,090     all 84 bond pads against their I/O cells        kit's pads, known, not counted
                                                                                by the sign-off
metal1_pin_Offgrid    52        kit's clamp cells and SRAM bit-line drivers     kit's pin boxes, not on a mask
Pad.d1R               12        all 84 bond pads, opening 8.14 um from the      real, recommended rule
                                Activ of their own I/O cell (11.2 um asked)
Pad.kR                576       bond pad cell: 144 TopVia2 under each opening,  real, recommended rule
                                four orientations
===================== ========= =============================================== ===============================

The other 290 extra rules report nothing, among them every seal ring, fill,
slit and latch-up rule, so the seal ring and the tiled fill need no change.
The density rules report nothing either (Activ 36.81%, GatPoly 16.05%, Metal1
43.03%, Metal2 37.12%, Metal3 to Metal5 41.0 to 42.9%, TopMetal1 44.93%,
TopMetal2 40.07%).

Pad.d1R and Pad.kR come from the kit's bond pad as placed against the kit's
own I/O cell, and were left as they are. Pad.d1R would clear if every bond pad
moved at least 3.1 um outwards, with Metal2 to TopMetal2 bridging the gap to
the I/O cell's pad pin. A 7 um bridge would also clear Pad.fR, and the
opening would still keep 28.7 um from the seal ring (Pad.dR asks 25 um), so
the die need not grow. The bridge is wiring that the database must hold as
well. Pad.kR would clear only with a bond pad that has no TopVia2 under its
opening, such as the kit's bond pad cell drawn without the metal stack and
joined on TopMetal2, which would then be a bond pad of the project's own.

Runs and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ========== ===============
run                                             wall time  memory
=============================================== ========== ===============
extra rules, whole die, one process             3 h 05 min 12.2 GB or more
main rules, whole die, one process              1 h 36 min 9.0 GB
density rules, whole die                        32 min     1.2 GB
off-grid table, whole die                       12.8 min   1.9 GB
off-grid table, floorplan GDS                   3 min
floorplan stage, two threads                    22 s
=============================================== ========== ===============

Antenna rules, LVS and the sign-off command were not run. The extra rules ran
on the layout of run 16 only, not on a new build. A first attempt split the
main rules into one process per table and was stopped in the fifth table,
since each table read the whole die again. Its four finished reports were
empty. A run of the extra rules on a 700 um window at the south-west corner
served as a preview only. Apart from the bond pad rules, its markers lay in
cells cut by the window edge and do not appear on the whole die.

TopMetal2 space beside wide lines
---------------------------------

The kit's recommended rule TM2.bR asks 5.0 um of space between TopMetal2
lines where one of them is wider than 5.0 um and the two run parallel for
more than 50 um. The power ring's VDD and VSS lines are 10 um wide, and
TopMetal2 carries the ring's south and north sides. With the gap of 3.0 um
that the releases' flow draws, each of those sides is one such space,
1,886 um long. The kit's deck reports no marker there: its ``topmetal2``
table, run by hand with the recommended rules on the TopMetal2 drawing of
the floorplan (deep and flat modes) and on the whole filled GDS of release
2.0's layout with that ring, gave none, and neither did the runs by hand on
run 16 above.

``flow/check_wide_space.py`` measures the rule on a GDS. It merges the
whole TopMetal2 drawing outside inductor regions, takes every space or
notch under 5.0 um whose parallel run is over 50 um, and keeps those with
an edge on a line wider than 5.0 um for more than that run. The three
values are read from the kit's rule deck settings. It exits 1 on a marker,
and 2 when the layout, a kit file or the TopMetal2 drawing is missing or
it crashes. Each run below took about 4 s, on the development builds of
commit fb1c6e3 (releases) and ce408a9 (release 2.0):

=================================================  ===================================
input                                              result
=================================================  ===================================
release 2.0's filled GDS with the 3.0 um ring      fail, 2 markers: (1292.40, 350.16)
(run 39 of ``gated-layout.rst``, run 35 rebuilt)   and (1292.40, 2231.58), 3.00 um
release 1.0's, 1.3's and 1.4's filled GDS (base    fail, the same 2 markers each
layout, clock and repair ECOs)
release 2.0's filled GDS, run 41 (5.0 um on        pass, 0 markers
TopMetal2)
floorplan TopMetal2 only, 3.0 um and 5.0 um        fail (the same 2 markers), pass
a missing GDS; a kit folder without the rule       exit 2, exit 2, exit 2
settings; a GDS without TopMetal2
=================================================  ===================================

Release 2.0's flow variant lays its power grid again on the routed
database (``flow/ring_eco.tcl``), with the ring's TopMetal2 sides 5.0 um
apart and its TopMetal1 sides, which carry the west and east sides and
have no such rule, at 3.0 um; ``make gated-wide-space``, part of ``make
gated-checks``, runs the check on its filled GDS. The releases keep the
3.0 um ring.
