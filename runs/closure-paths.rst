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

Final layout
------------

The layout of commit a3c4a4a was timed the same way on the parasitics of
its own whole sign-off run. Its routed repair (``flow/eco.tcl``) sizes and
buffers setup to 0.65 ns and repairs hold in four passes by endpoint class.
The constraints are the commit's, the netlist is the routed ``6_1_fill.v``,
and ``fill_bound.py`` rewrites the parasitics as above. The timer gives the
sign-off's figures to the last digit that its reports print:

============================== ========= ==========
figure                         sign-off  this run
============================== ========= ==========
setup, slow, func_a            +0.3477   +0.3477
setup, slow, func_b            +1.1487   +1.1487
setup, slow, shift             +2.7451   +2.7451
hold, fast, every mode         +0.1017   +0.1017
hold, slow, func_a and func_b  +0.3543   +0.3543
hold, slow, shift              +0.3303   +0.3303
============================== ========= ==========

Against the layout of 6cc6119
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ========= =========
figure                                     6cc6119   a3c4a4a
========================================== ========= =========
setup, slow, func_a                        +0.131    +0.348
setup, slow, func_b                        +0.932    +1.149
setup, slow, shift                         +3.519    +2.745
hold, fast, every mode                     +0.159    +0.102
hold, slow, worst mode                     +0.435    +0.330
hold buffers of the routed repair          5,923     736
cells named ``hold*`` in the final DEF     7,089     1,556
setup, slow, func_a, fill estimate         +0.074    +0.294
setup, slow, func_a, fill bound            -0.573    -0.370
hold, fast, fill estimate                  +0.169    +0.102
hold, fast, fill bound                     +0.171    +0.096
========================================== ========= =========

Both functional modes gained 0.217 ns of setup, and no setup class now
leaves less than 2% of the period. Hold at the fast corner fell by
0.057 ns to +0.102 ns, on a scan hop, with an eighth of the buffers. Shift
lost 0.774 ns to the new clock entry but keeps 2.7 ns.

Setup paths on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

func_a and func_b again share their ten worst paths, now 0.801 ns apart.
Names are shortened and the evidence is taken as in the first table.

==== ======= ======= ======================= ============================================= ======================================================
rank func_a  func_b  class                   startpoint, endpoint                          cause
==== ======= ======= ======================= ============================================= ======================================================
1    +0.348  +1.149  operand spine           u_sequencer.select_valid,                     a21oi_2 into 325 um, then nand4_1, or4_2 and nor3_1
                                             u_spine.operand[11]                           into 181 to 323 um (0.82 to 0.93 ns each)
2    +0.376  +1.177  register file read      u_array.config_rvalid,                        Q into 249 fF (0.79 ns), a22oi_1 into 251 um (0.75 ns),
                                             u_registers.cfg_rdata[14]                     nand3_1 into 294 um (1.39 ns)
3    +0.428  +1.229  operand spine           select_index[3], operand[9]                   nand2_1 into 339 um, nand4_1, nand3_1 and nor4_1 into
                                                                                           106 to 174 um (0.62 to 0.95 ns), tree up to y = 1,461 um
4    +0.441  +1.242  register file read      u_registers.horizon_bank[1], cfg_rdata[10]    nand3_1 into 370 um (1.20 ns), a221oi_1 into 107 um
                                                                                           (0.93 ns)
5    +0.453  +1.254  lane result to limiter  bank[0].lane[0] chain_valid,                  inv_8 into 471 um, xnor2_1 into 304 um (1.00 ns),
                                             u_limiter.minimum[8]                          nand4_1 into 453 um (1.51 ns, 1.70 ns slew)
6    +0.482  +1.283  register file read      access_address[12], cfg_rdata[11]             23 cells, nand4_1 at x = 1,504 um, east of the spine,
                                                                                           into 294 um (1.12 ns)
7    +0.512  +1.313  SRAM read               bank[2] A_DOUT[26],                           buf_2 into 422 um of Metal5, inv_2 into 499 um, to a
                                             bank[2].lane[1] coefficient[10]               register 784 um from the pin
8    +0.517  +1.318  SRAM read               bank[2] A_DOUT[28], coefficient[12]           inv_2 into 503 um, buf_2 into 431 um
9    +0.520  +1.321  operand spine           select_valid, operand[8]                      a22oi_1 into 333 um east to x = 1,701 um (0.94 ns), two
                                                                                           nor2_1 back into 191 and 277 um
10   +0.533  +1.334  register file read      access_address[0], cfg_rdata[16]              six cells into 123 to 191 um, the slowest a221oi_1
                                                                                           (0.68 ns)
==== ======= ======= ======================= ============================================= ======================================================

In shift the worst paths are still the clock switch's registers and the
strap crossing:

==== ======= ============================= ===================================================
rank slack   class                         startpoint, endpoint
==== ======= ============================= ===================================================
1    +2.745  clock switch register         u_clock_switch.u_sync_a.stage_2, u_enable_a
2    +3.073  clock switch register         u_sync_b.stage_2, u_enable_b
3    +4.730  crossing bounded by max_delay ref_sel, u_sync_a.stage_1
4    +5.337  crossing bounded by max_delay ref_sel, u_sync_b.stage_1
5    +6.867  clock switch register         u_sync_a.stage_1, u_sync_a.stage_2
6    +7.605  clock switch register         u_sync_b.stage_1, u_sync_b.stage_2
7    +15.12  lockup latch                  scan_lockup_1_0, u_deframer.data_sample[3] (SCD)
8    +15.43  lockup latch                  scan_lockup_1_2, bank[2].lane[1] accumulator[6] (SCD)
9    +15.93  lockup latch                  scan_lockup_1_1, u_ring_node.in_shift[34] (SCD)
10   +16.81  output port path              access_data[22], scan_out[0]
==== ======= ============================= ===================================================

The closest classes in func_a are the operand spine at +0.348 ns (4.5% of
the period), the register file read at +0.376 ns and the lane result into
the limiter at +0.453 ns. None is within the 0.154 ns of func_a or the
0.170 ns of func_b. Their cause is the one found on 6cc6119, moved into the
spine. All 18 operand registers now stand in the spine, between x = 1,236
and 1,413 um and y = 1,172 and 1,274 um, where 15 of them were in the
south-east lane band before. Their select trees still run along the spine
for 300 to 400 um. The path to operand[11] leaves ``select_valid`` at
(1,047, 1,138), west of the spine, and passes gates from y = 977 to
1,359 um::

   remap21773 a21oi_2  (1069,1155)  +0.529  slew 0.536, net 80 fF, 325 um east (273 on Metal3)
   _28610_    nand2_1  (1327,1143)  +0.475  net 70 fF, 249 um south
   _29635_    nand4_1  (1177,1019)  +0.872  slew 0.854, net 46 fF, 181 um north
   _29644_    or4_2    (1231,1147)  +0.824  net 70 fF, 323 um to (1337,1359)
   _29655_    nor3_1   (1337,1359)  +0.933  slew 1.049, net 51 fF, 189 um back to (1376,1211)
   launch edge 3.846, at select_valid 7.241; capture edge 11.538, at operand[11] 14.515
   reconvergence credit 0.323, setup time 0.419

Six one- and two-drive gates that each drive 125 to 325 um take 4.10 ns of
the 6.15 ns from the register's output to the endpoint. The capture clock
arrives 0.42 ns before the launch clock, and reconvergence credit returns
0.32 ns of that. The register file read and the limiter path run the same
way, 300 to 650 um north and south along the spine, through nand3_1,
nand4_1, a22oi_1 and xnor2_1 cells each driving 250 to 450 um. The routed
repair found 17 endpoints under its 0.65 ns margin, resized 16 cells and
ended at +0.667 ns in its own view, 0.32 ns above the sign-off's figure.

The first shift path launches on the falling edge of ref_a (``ref_a'``),
because the conditioning NAND gate inverts, and is captured on the rising
one. The pad's falling transition takes 0.857 ns at the slow corner and
its rising one 0.149 ns. The synchronizer's last stage is clocked 3.01 ns
after its edge and the enable register 2.31 ns after its own, and the
common clock path earns only 0.282 ns of reconvergence credit, against
1.170 ns on 6cc6119, where the launch took the rising transition through
the delay chain.

Hold paths on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

func_a and func_b share their ten worst hold paths at the fast corner. Nine
are scan hops, a register output straight into the next register's SCD
pin, with the capture clock 0.09 to 0.15 ns later than the launch clock. No
SRAM input is among them (the worst is bank[5] A_REN at +0.133 ns).

==== ======= =============================== ====================================================
rank slack   class                           startpoint, endpoint
==== ======= =============================== ====================================================
1    +0.102  scan chain hop (SCD)            bank[2].lane[0] coefficient[6],
                                             bank[1].lane[0] operand[16]
2    +0.104  scan chain hop (SCD)            bank[2].lane[0] product[11], bank[1].lane[0] operand[0]
3    +0.109  scan chain hop (SCD)            bank[2].lane[0] partial_low[12],
                                             bank[1].lane[1] coefficient[5]
4    +0.109  scan chain hop (SCD)            bank[7].lane[1] partial_low[5],
                                             bank[7].lane[0] partial_high[12]
5    +0.111  scan chain hop (SCD)            bank[7].lane[1] partial_low[3],
                                             bank[7].lane[0] partial_high[17]
6    +0.112  scan chain hop (SCD)            bank[7].lane[1] accumulator[0],
                                             bank[7].lane[0] accumulator[38]
7    +0.116  scan chain hop (SCD)            bank[6].group_operand[0], bank[6].lane[1] operand[0]
8    +0.116  scan chain hop (SCD)            bank[2].lane[0] partial_high[1], bank[1].lane[0] operand[6]
9    +0.117  clock switch register           u_clock_switch.u_sync_a.stage_1, u_sync_a.stage_2
10   +0.119  scan chain hop (SCD)            bank[6].lane[1] chain_value[1], bank[6].lane[1] product[9]
==== ======= =============================== ====================================================

In shift the same hops take six of the ten places. The other four are the
two shift-only classes that the 0.10 ns pass serves: the elastic buffer's
storage into ``peek_entry`` (+0.104, +0.110 and +0.110 ns) and
``write_gray[0]`` into its synchronizer (+0.111 ns), each behind one or two
delay cells that the repair added.

Hold buffers of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No DEF of the repair's input exists in the results, and OpenROAD cannot
read the router's database, so the router wrote ``5_3_fillcell`` as DEF
with ``flow/write_def.tcl``. OpenROAD extracted that DEF with the
platform's rules, and the slack before the repair is taken from it scaled
by 0.88 and 1.12 as before. The repair's log reports 193, 411, 127 and 5
hold buffers in its four passes (SRAM inputs, test-mode endpoints in shift,
scan data pins, the rest), 736 in all, besides 19 buffers from
``repair_design`` and 16 cells resized for setup. The final DEF holds
those 736 as new cells named ``hold*`` (450 buf_1, 278 delay cells
and 8 larger buffers), and 820 more that were already in the repair's
input, 1,556 in all. Each was charged to an endpoint class as before:

============================ ======= ========= ============== ======== ======== =============
class                        buffers endpoints worst before   below    below    worst after
                                               (any mode and  0.1 ns   0.2 ns
                                               corner)
============================ ======= ========= ============== ======== ======== =============
SRAM input                   186     176       +0.054         18       160      +0.133
input port, shift only       177     21        -1.141         19       19       +0.677
D pin worse in shift         141     91        -0.162         74       91       +0.103
register to register (D)     87      92        +0.107         0        82       +0.167
scan chain hop (SCD)         82      95        +0.093         6        84       +0.131
scan_in to chain head        45      6         -2.284         6        6        +0.409
D pin timed in shift only    18      9         -0.523         9        9        +0.111
============================ ======= ========= ============== ======== ======== =============

Almost a third of the buffers (222) serve the 27 endpoints behind tester
inputs that only shift times, which lacked up to 1.14 and 2.28 ns. Scan
hops took 82 buffers where they took 5,201 before. Register data pins are
also timed in shift, where the 0.10 ns pass covers them. Every class ends
above the margin of its pass at the sign-off's fast corner:

============================ ======== ========= ============= ================
class                        margin   endpoints worst at the  nominal optimism
                                                sign-off      (fast corner)
============================ ======== ========= ============= ================
scan chain hop (SCD)         0.075    9,130     +0.102        0.027 ns
register to register (D)     0.05     9,007     +0.117        0.026 ns
SRAM input                   0.12     1,008     +0.133        0.072 ns
D pin worse in shift         0.10     100       +0.103        0.008 ns
input port, shift only       0.10     21        +0.677        untimed
D pin timed in shift only    0.10     18        +0.111        -0.024 ns
scan_in to chain head        0.075    6         +0.409        untimed
============================ ======== ========= ============= ================

Reset removal (4,437 endpoints, +0.305 ns), lockup latches (3, +0.155 ns)
and output ports (28, +2.567 ns) needed none. The scan hops and register
paths that were buffered had at least +0.093 and +0.107 ns before the
repair in the sign-off's view, and +0.100 and +0.114 ns at nominal
capacitance, which is above the 0.075 and 0.10 ns of the passes that
buffered them. The repair's own report put the worst SRAM input at
+0.06 ns before the repair, where the nominal session here gives
+0.084 ns, so its view appears to lie about 0.025 ns lower. That was not
traced further.

Fill coupling on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-net estimate measured the final filled GDS: 9.6% of Metal2 lies
beside fill and 6.2% over Metal1 fill, and 15.3%, 15.1% and 19.4% of
Metal3 to Metal5 over Metal2 fill. It adds 24.8 pF, 3.1% of the wire
capacitance, and the bound adds 208.9 pF (26%), both before the corner's
factor. These figures are estimates on analytic capacitance per um.

=================================== ========== ================= ==================
figure                              no fill    estimate, per net bound
=================================== ========== ================= ==================
setup, func_a                       +0.348     +0.294            -0.370 (TNS -1.93)
setup, func_b                       +1.149     +1.095            +0.431
setup, shift                        +2.745     +2.744            +2.740
hold, fast, func_a and func_b       +0.102     +0.102            +0.108
hold, fast, shift                   +0.102     +0.102            +0.096
=================================== ========== ================= ==================

Under the estimate, fill takes 54 ps from operand[11] and leaves +0.294 ns,
with the register file read next at +0.352 ns, so no class comes within 2%
of the period in either mode. Under the bound, 17 endpoints in func_a miss,
in four classes: the register file read (-0.370 ns on cfg_rdata[10]), the
operand spine (-0.311 ns), the lane result into the limiter (-0.082 ns)
and the sequencer's read of the elastic buffer from ``eb_peek_index[1]``
into ``peek_entry[18]`` (-0.043 ns). In shift the bound takes hold to
+0.096 ns on ``write_gray[0]`` into its synchronizer, because the added
capacitance delays the capture clock by 0.081 ns and the launch and data
by 0.066 ns.

Not run on this layout
~~~~~~~~~~~~~~~~~~~~~~

- No repair was tried on this layout, and the spine's select trees were
  not placed or sized by hand.
- The repair's own timing before its hold passes was not reproduced,
  because its extraction is overwritten by the one after the repair. The
  0.025 ns between its view and the nominal sessions is therefore
  unexplained.
- ``classify_paths.py`` takes an endpoint's path group from the worst-path
  report, which also lists the bounded crossings. Its list of endpoints
  within 2% therefore labelled the three ``eb_peek_index[1]`` endpoints
  under the bound as a crossing bounded by max_delay. Their worst paths
  start at the sequencer's own register on core_clk, so they are named here
  as the sequencer's read of the elastic buffer. The script was not
  changed.
- The fill figures rest on the same analytic model as before, with the same
  omissions. Hold with fill was timed at the fast corner only, and setup
  with fill at the slow corner only.
- The typical corner was not timed here, and the sign-off command was not
  run. The sign-off's parasitics and reports were only read.

Commands and run times on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scripts and outputs are in ``build/h_final_paths`` (``run.sh`` and
``run_nominal.sh``), with ``LAYOUT`` the results folder of the sign-off
run's checkout and the commands shown above. ``run.sh`` took 254 s from the
parasitics to the buffer classes, four jobs at a time. ``sta`` took 20 to
29 s and at most 0.66 GB a session, 30 sessions in all (final and
repair-input layouts, fill estimate and bound, nominal views). Writing the
DEF took 1.2 s, OpenROAD's extraction 31 s, ``fill_bound.py`` 12 s for the
bound and 32 to 34 s (1.8 GB) for the per-net estimate, and
``classify_paths.py`` 8 to 9 s for the paths and 18 s for the buffers.
