Worst paths, hold buffer classes and fill coupling
==================================================

The routed layout of run 16 (commit 6cc6119) was timed again outside the
sign-off, to find what sets its setup slack, what its 5,923 routed hold
buffers protect, and how much the metal fill of the GDS would cost. Each
session runs ``sta`` on the routed netlist (the same instances as the final
DEF) with the sign-off's own parasitics, one corner and one mode at a time,
with clocks propagated (``flow/path_report.tcl``). The constraints are those
of the signed-off commit, because the working tree's had changed during this
work. ``flow/classify_paths.py`` gives each path and each hold buffer a
class, and ``flow/fill_bound.py`` writes the parasitics with the fill's
capacitance added. None of these figures is a sign-off result.

The sign-off's parasitics name the flattened lane instances with a slash
inside the name and use ``|`` as the divider. Read against a Verilog netlist,
the timer then missed every lane net (209,461 "net not found" warnings on
the first attempt). ``fill_bound.py`` therefore rewrites each file with
``/`` as the divider and the slashes in names escaped, and
``path_report.tcl`` refuses a file with another divider or a bare slash in
a name. It was seen to refuse the sign-off's file and OpenROAD's own. With
that, the sign-off's figures come back to within 0.1 ps:

============================== ========= ==========
figure                         sign-off  this run
============================== ========= ==========
setup, slow, func_a            +0.1307   +0.1307
setup, slow, func_b            +0.9317   +0.9317
setup, slow, shift             +3.5193   +3.5193
hold, fast, every mode         +0.1591   +0.1591
hold, slow, every mode         +0.4353   +0.4353
============================== ========= ==========

Worst setup paths
-----------------

func_a and func_b share their ten worst paths, 0.80 ns apart. Names drop
``u_controller.u_update_engine`` and the register suffixes. Slack is at the
slow corner. The evidence comes from the path reports and the DEF (routed
length of the net that the named cell drives).

==== ======= ======= ======================= ============================================= ======================================================
rank func_a  func_b  class                   startpoint, endpoint                          cause
==== ======= ======= ======================= ============================================= ======================================================
1    +0.131  +0.932  operand spine           u_sequencer.select_valid,                     a22oi_1 into 412 um (1.20 ns), nor3_1 into 318 um
                                             u_spine.operand[12]                           back west (1.32 ns), capture clock 0.18 ns early
2    +0.156  +0.957  operand spine           select_valid, operand[16]                     nor4_1 into 272 um of Metal5 (1.89 ns, 1.99 ns slew)
3    +0.190  +0.991  register file read      access_address[3], u_registers.cfg_rdata[5]   nand4_1 into 342 um from the south spine (1.61 ns)
4    +0.272  +1.073  lane result to limiter  bank[0].lane[0] chain_valid,                  buf_4 into 1,115 um, nand4_1 into 339 um (1.35 ns)
                                             u_limiter.minimum[13]
5    +0.279  +1.080  operand spine           select_valid, operand[0]                      nor4_1 and nand4_1 into 165 and 217 um
6    +0.323  +1.124  operand spine           select_valid, operand[8]                      nor2_1 into 349 um, nand2_1 into 235 um
7    +0.419  +1.220  register file read      access_address[3], cfg_rdata[4]               o21ai_1 into 354 um (1.15 ns)
8    +0.425  +1.226  operand spine           select_valid, operand[5]                      a22oi_1 into 412 um (1.20 ns)
9    +0.434  +1.235  SRAM read               bank[6] A_DOUT[23],                           max-cap buf_2 placed 337 um off the pin drives
                                             bank[6].lane[1] coefficient[7]                1,739 um (1,180 um Metal5) to one load 467 um away
10   +0.441  +1.242  lane accumulator path   bank[2].lane[1] accumulator[11] to [39]       one cell of the lane 344 um away: two buf_2 each
                                                                                           drive 1,200 to 1,340 um (0.66 and 0.74 ns)
==== ======= ======= ======================= ============================================= ======================================================

In shift the worst paths are the clock switch's own registers on ref_a and
ref_b, with no logic between them, and the strap crossing bounded by its
max_delay:

==== ======= ============================= ===================================================
rank slack   class                         startpoint, endpoint
==== ======= ============================= ===================================================
1    +3.519  clock switch register         u_clock_switch.u_sync_a.stage_2, u_enable_a
2    +3.716  clock switch register         u_sync_b.stage_2, u_enable_b
3    +4.114  crossing bounded by max_delay ref_sel, u_sync_b.stage_1
4    +4.307  crossing bounded by max_delay ref_sel, u_sync_a.stage_1
5    +6.541  clock switch register         u_sync_a.stage_1, u_sync_a.stage_2
6    +7.114  clock switch register         u_sync_b.stage_1, u_sync_b.stage_2
7    +14.88  lockup latch                  scan_lockup_2_2, u_ring_node.in_shift[55] (SCD)
8    +16.44  lockup latch                  scan_lockup_1_0, u_deframer.data_sample[4] (SCD)
9    +16.59  lockup latch                  scan_lockup_1_1, bank[4].lane[0] accumulator[30] (SCD)
10   +16.65  lockup latch                  u_ring_node.read_shift[17], scan_lockup_2_3
==== ======= ============================= ===================================================

The first two lose 0.79 and 1.00 ns to skew: the synchronizer's last stage
is clocked 3.70 ns after the ref_a edge, the enable register 2.91 ns after
it.

Worst hold paths
----------------

The ten worst hold paths at the fast corner are the same in the three
modes, to 0.1 ps. Seven end on SRAM data inputs, whose Liberty hold time is
0.35 ns at the fast corner and whose clock pins are clocked 0.05 to 0.12 ns
after the launching register.

==== ======= =============================== ====================================================
rank slack   class                           startpoint, endpoint
==== ======= =============================== ====================================================
1    +0.159  SRAM input                      access_data[24], horizon[3] A_DIN[24]
2    +0.163  SRAM input                      access_data[24], horizon[1] A_DIN[24]
3    +0.166  SRAM input                      u_array.bank_write_data[49], bank[2] A_DIN[49]
4    +0.168  scan data pin (SCD)             bank[0].lane[1] accumulator[15],
                                             bank[1].lane[0] accumulator[39]
5    +0.169  SRAM input                      bank_write_data[48], bank[2] A_DIN[48]
6    +0.170  broadcast into lane             bank[7].group_operand[12], bank[7].lane[1] operand[12]
7    +0.171  SRAM input                      access_data[57], horizon[3] A_DIN[57]
8    +0.171  SRAM input                      access_data[7], horizon[3] A_DIN[7]
9    +0.171  SRAM input                      bank_write_data[36], bank[3] A_DIN[36]
10   +0.171  SRAM input                      access_data[39], horizon[0] A_DIN[39]
==== ======= =============================== ====================================================

Paths within 2% of the period
-----------------------------

Only the operand spine leaves less than 2% of the period: operand[12] in
func_a at +0.131 ns against 0.154 ns. operand[16] is at +0.156 ns, and the
register file read at +0.190 ns. func_b and shift have nothing within 2%.
The cause is in the layout. The operand registers and their select tree do
not stand in the spine (x from 1,153 to 1,432 um). Of the 18 registers, 15
lie in the south-east lane band, up to x = 1,742 um, and their gates reach
2,157 um, while ``select_valid`` sits at x = 1,135 um, just west of the
spine. The path to operand[12] crosses the spine, runs 400 um beyond its
register and comes back::

   rebuffer16358 buf_2    (1175,1128)  +0.462  net 144 fF, 587 um routed (440 on Metal5)
   _28385_     a22oi_1    (1755,1136)  +1.199  slew 1.277, net 97 fF, 412 um, reach 409 um
   _29713_     nor3_1     (2005,1125)  +1.320  slew 1.393, net 71 fF, 318 um back to (1741,1170)
   launch latency 1.382, capture latency 1.206, setup time 0.398

Two single-drive complex gates drive 300 to 400 um of Metal5 and take
2.52 ns of the 6.26 ns from the register's output to the endpoint, and the
capture clock arrives 0.18 ns before the launch clock.

- Placement: keep ``u_spine`` and ``u_sequencer`` in the spine, with a
  region or a placement group over its 279 um width, so that the select tree
  stays beside the operand registers. The specification's floorplan puts
  the horizon operand register and the sequencer there.
- Repair: upsize or buffer ``_28385_``, ``_29713_`` and ``_30001_``
  (nor4_1, 1.89 ns into 75 fF on operand[16]). The routed repair works with
  a setup margin of 0.05 ns, and no earlier repair sized these gates up. A
  larger setup margin in the tree-stage repair would reach them, which was
  not tried.
- Clock: move ``select_valid`` to a leaf at the operand registers' level,
  which returns the 0.18 ns of negative skew.

The register file read and the limiter path have the same pattern (a
nand4_1 driving 340 um from the south spine to ``cfg_rdata`` at the centre,
and a lane chain entering the spine 850 um from its lane). They are above
2% now but fall under it with fill coupling (below).

Hold buffers
------------

The routed repair's log reports ``Inserted 5923 hold buffers`` (with 17
buffers from ``repair_design``). In the final DEF, 5,921 cells named
``hold*`` are absent from the repair's input (``5_3_fillcell``), and another
1,168 come from earlier stages. Each buffer is traced forward through later
buffers and combinational cells to the endpoints it feeds, and charged to
the one with the least hold slack before the repair. The slack before the
repair comes from the same ``sta`` sessions on the repair's input layout,
extracted by OpenROAD with the platform's rules and scaled as the sign-off
scales its corners (0.88 and 1.12). That is the sign-off's extraction,
since the final layout extracted the same way gave a file identical to the
sign-off's but for its header.

============================ ======= ========= ============== ======== ======== =============
class                        buffers endpoints worst before   below    below    worst after
                                               (any mode and  0.1 ns   0.2 ns
                                               corner)
============================ ======= ========= ============== ======== ======== =============
scan chain hop (SCD)         5,201   5,421     +0.090         6        4,004    +0.174
register to register (D)     260     729       +0.103         0        566      +0.172
SRAM input                   146     328       +0.033         25       212      +0.177
input port, shift only       147     21        -1.209         19       19       +0.363
D pin worse in shift         109     101       -0.099         97       101      +0.173
scan_in to chain head        41      6         -2.173         6        6        +0.477
D pin timed in shift only    17      9         -0.558         7        9        +0.213
============================ ======= ========= ============== ======== ======== =============

Scan chain hops took 88% of the buffers, and none of them had less than
+0.09 ns without a buffer. Their hold is the same in the three modes,
because the functional modes time the scan data pins too and the tree below
the clock multiplexer is shared. Register-to-register paths had at least
+0.103 ns. Both were padded only because the margin is 0.2 ns. The
shift-only classes are real misses: the tester's zero input delay on
``rx_data`` against the clock tree's insertion, crossings that the
functional modes bound by max_delay but shift times on one clock
(``write_gray`` into its synchronizer, -0.558 ns), and the elastic buffer's
storage into ``peek_entry``. Lockup latches (4 endpoints, +0.219 ns) and
output ports (+2.56 ns) needed none, and no buffer serves a scan enable
pin, which every mode holds by case analysis.

The margin a class needs is what the repair's own view overstates. The
repair times all modes at both corners on one extraction at nominal
capacitance, while the sign-off's fast corner has 12% less. The table gives
the most by which that nominal view exceeded the sign-off's fast-corner
slack, on endpoints within 0.3 ns of the limit, and the most that the
buffered endpoints lost between the repair's 0.2 ns target and the
sign-off.

============================ ================= ======================== ========
class                        nominal optimism  loss from the 0.2 ns     margin
                             (fast corner)     target to the sign-off   proposed
                                               after rerouting
============================ ================= ======================== ========
SRAM input                   0.069 ns          0.023 ns                 0.10 ns
scan chain hop (SCD)         0.027 ns          0.026 ns                 0.075 ns
register to register (D)     0.024 ns          0.028 ns                 0.05 ns
shift-only D and ports       0.017 ns          0.027 ns                 0.10 ns
============================ ================= ======================== ========

SRAM inputs need the most because their data wires are long (the access and
write-data buses run 400 to 1,300 um to the macro pins) and scale with the
corner, while the 0.35 ns Liberty hold time does not. With 0.10 ns the
sign-off keeps about +0.03 ns there, and 0.12 ns would keep +0.05 ns. Scan
hops and register paths are local and lose under 0.03 ns either way.
Shift-only paths have the whole 40 ns scan period for setup, so their
margin costs nothing but cells.

The passes were tried with the router on the repair's input database,
through the same steps as the routed repair up to the hold repair, without
legalization or rerouting:

============================================ =========== ============ =============
scheme                                       hold        worst hold,  worst setup,
                                             buffers     fast         slow
============================================ =========== ============ =============
one margin of 0.2 ns, every endpoint         6,721       +0.19        +0.34
SRAM 0.10, shift-only 0.10, SCD 0.075,       765         +0.12        +0.34
everything else 0.05 (four passes)
============================================ =========== ============ =============

The four passes inserted 193, 469, 99 and 4 buffers. Slack in this table is
the router's own estimate before rerouting, in its nominal extraction. The
first trial named the left-out endpoints with ``-to``, and removing those
false paths also removed the constraints' own hold multicycle on the
transmit outputs (``tx_data[7]`` hold went from +5.56 to -2.14 ns). The
passes therefore name them with ``-through``, whose removal leaves the
constraints intact. ``flow/eco.tcl`` is unchanged.

Fill coupling
-------------

``flow/finish_gds.py`` fills Metal1 and Metal2 (and Activ and GatPoly)
after the parasitics are written, so the sign-off's extraction has no fill.
Metal fill keeps 0.5 um from any drawn shape on its layer, in rectangles of
1 to 4.8 um. Metal1 fill lies only outside the rows, and no signal is routed
on Metal1. The bound takes floating fill as grounded and adds, per um of
wire on each layer:

======= ============================= ============================== ==========
layer   beside Metal2 fill,           over the nearest fill below    bound
        both sides at 0.5 um          (against the substrate)
======= ============================= ============================== ==========
Metal2  0.107 fF/um                   0.035 fF/um (Metal1 fill)      0.141
Metal3  none                          0.042 fF/um (Metal2 fill)      0.042
Metal4  none                          0.016 fF/um (Metal2 fill)      0.016
Metal5  none                          0.010 fF/um (Metal2 fill)      0.010
======= ============================= ============================== ==========

The side term is the plate between the 0.49 um thick wire and the fill
edge, raised by half for the fill's faces. The term below is Sakurai and
Tamaru's wire over a plane, with the plane moved from the substrate to the
fill's top surface. Thicknesses, heights and the oxide's 4.1 come from the
kit's ITF. Metal4 and Metal5 count as if no wire in between shielded them
from the Metal2 fill, and Activ and GatPoly fill are left out.

Both cases were written from the sign-off's slow and fast files. The bound
adds the full figure to every routed um (217 pF, 26% of the
wire capacitance, before the corner's factor of 1.12, which the added
capacitance takes too). The estimate measures each routed segment against
the filled GDS, on a 0.1 um raster (which draws the fill 8 to 14% larger
than the GDS's own count), and adds the figure only where fill is beside or
under the wire. That found 8.8% of Metal2 beside fill and 6.8% over Metal1
fill, and 14.7%, 13.0% and 19.1% of Metal3 to Metal5 over Metal2 fill
(24.3 pF added). Each net's added capacitance is spread over its grounded
capacitances in proportion.

=============== ========== ================= ===============
figure          no fill    estimate, per net bound
=============== ========== ================= ===============
setup, func_a   +0.131     +0.074            -0.573 (TNS -5.23)
setup, func_b   +0.932     +0.875            +0.228
setup, shift    +3.519     +3.520            +3.486
hold, fast      +0.159     +0.169            +0.171
=============== ========== ================= ===============

Under the estimate, operand[12] and operand[16] fall to +0.074 and
+0.076 ns, and the register file read to +0.160 ns. Under the bound, func_a
misses in five classes, led by the operand spine (-0.573 ns) and the
register file read (-0.534 ns). Fill adds delay to data more than to the
clock, so hold improves. The estimate is the figure to plan with. On this
layout the fill takes about 60 ps from func_a and leaves +0.07 ns. The
bound is far above it because it puts fill beside every Metal2 wire and
under every upper wire.

Not run
-------

- The per-class passes were not run through legalization, detailed routing
  and extraction, so their slack after rerouting and their sign-off figures
  are unknown. The trial's blanket count (6,721, on two threads) differs
  from the routed repair's (5,923, on eight) under the same constraints and
  margin.
- OpenROAD on the DEF did not repair the SRAM inputs in the same trial
  (53 endpoints below 0.1 ns, no buffer), so only the router's trial counts.
- The fill figures rest on analytic capacitance per um, not on an
  extraction with fill. Coupling between fill pieces, wider clock wires and
  the fill's own floating potential are not modelled. Activ and GatPoly fill
  are left out.
- Hold with fill was timed at the fast corner only, and setup with fill at
  the slow corner only.
- The typical corner was not timed, and the sign-off command was not run.

Commands and run times
----------------------

Scripts and outputs are in ``build/h_paths``. ``sta`` took 25 to 38 s and at
most 0.71 GB a session, four at a time, 925 s in all for the 30 sessions
(six layouts or parasitics sets, three modes, one or two corners).
OpenROAD's extraction took 31 to 34 s a layout, ``fill_bound.py`` 13 s for
the bound and 36 to 40 s (1.8 GB) for the per-net estimate,
``classify_paths.py`` 9 s for the paths and 20 s for the buffers, and each
trial repair in the router 46 to 140 s on two threads. For example, with
``LAYOUT`` the routed results folder of that commit and ``LEFS`` the flow's
LEF files::

   python3 flow/fill_bound.py $LAYOUT/slow_1p08V_125C.spef slow.spef
   PROJECT_ROOT=$PWD MODE=func_a CORNER=slow NETLIST=$LAYOUT/6_1_fill.v \
     SPEF=slow.spef PATH_DIR=build/h_paths/final sta -threads 1 -exit flow/path_report.tcl
   python3 flow/classify_paths.py paths --paths build/h_paths/final \
     --def $LAYOUT/6_final.def --lef LEFS --output paths.tsv
   python3 flow/classify_paths.py buffers --before 5_3_fillcell.def \
     --after $LAYOUT/6_final.def --lef LEFS --output buffers.tsv \
     --slack before:pre:fast,slow after:final:fast,slow \
     before_nominal:pre_nominal:fast after_nominal:final_nominal:fast
   python3 flow/fill_bound.py $LAYOUT/slow_1p08V_125C.spef fill.spef \
     --def $LAYOUT/6_final.def --lef LEFS --itf sg13g2_typ.itf \
     --gds $LAYOUT/6_final_fill.gds --top boarfish
