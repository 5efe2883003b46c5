Boarfish-LLRF Integration
=========================

Boarfish-LLRF is a flat chip on IHP SG13G2 with a die of 2,585 by 2,585 um
and a ring of 84 pads, 64 for signals and 20 for supplies. Every input is an
``sg13g2_IOPadIn`` and every output an ``sg13g2_IOPadOut30mA``. Each pad has
a bond pad of 70 by 70 um on TopMetal2, and the GDS contains the kit's seal
ring and density fill. The function, the ports and the registers are
specified in the Boarfish-LLRF Specification and the Boarfish-LLRF Interface.

The pin order, the views and the figures below come from the layout that the
sign-off run of commit 9800f29 judged, unless a table names another source.

Pad ring
--------

Bond pad centres lie 105 um inside the die edge. Their pitch is 81 um on the
west and east sides, 144 um on the north side and 84 um on the south side.
The corners hold the kit's corner cells, and I/O filler cells close the gaps
between pads.

.. include:: pin_order.rst

The east side has no core supply pad. Every side has at least one I/O
supply pair.

Supplies
--------

============ ================= ========== ========= ========= =========
net          pad cell          nominal    slow      typical   fast
============ ================= ========== ========= ========= =========
VDD          sg13g2_IOPadVdd   1.20 V     1.08 V    1.20 V    1.32 V
VSS          sg13g2_IOPadVss   0 V
IOVDD        sg13g2_IOPadIOVdd 3.3 V      3.0 V     3.3 V     3.6 V
IOVSS        sg13g2_IOPadIOVss 0 V
temperature                               125 C     25 C      -40 C
============ ================= ========== ========= ========= =========

The corners are those of the Liberty views that the sign-off used. The
SRAMs' fast view is characterized at -55 C.

Power
~~~~~

Release 1.4's release run (clean checkout of commit db1c360) reported
53.2 mW (53.209) for the testbench's workload at 130 MHz, with every clock
at its signed-off period and the typical corner. The registers take 30.7
mW, almost all of it in their clock pins, the clock network 11.4 mW, the
pads 10.7 mW (most of it the tx_clk output into its 10 pF board load),
logic 0.4 mW and leakage 0.02 mW. Release 1.3 took 52.664 mW, release
1.2 52.675 mW and release 1.1 58.4 mW on the same workload; release 1.2
resized the core clock's leaf buffers, release 1.3 changed only the two
cells at the top of the tree, and release 1.4 adds 58 registers and 13
leaf buffers. The static IR drop was 0.32% on release 1.4 (3.9 mV; release 1.1
0.36%), against the specification's limit of 3% on each supply net.

Board interfaces
----------------

The budgets below are those of the signed-off constraints and the
specification's limits. Every delay is counted from the named clock edge at
the chip's pin.

================ ========================= =========== ============================================
interface        ports                     clock       budget at the pins
================ ========================= =========== ============================================
measurement      rx_frame, rx_data[17:0]   rx_clk      valid from 7.0 ns after a rising edge until
                                                       1.0 ns after the next one
drive            tx_frame, tx_data[17:0]   tx_clk      board setup 6.0 ns and hold 1.5 ns against
                                                       the rising edge
ring inputs      ring_in, ring_frame_in    ring_clk    arrive at most 45.0 ns after the rising
                                                       edge, change no earlier than the edge
ring outputs     ring_out, ring_frame_out  ring_clk    45.0 ns left to the board, change no
                                                       earlier than the rising edge
strap and reset  ref_sel, rst_n            none        asynchronous, synchronized on the chip
test (shift)     every port                scan_clk    10.0 ns input and output delay, 0 ns minimum
================ ========================= =========== ============================================

=========== ============================== =================================
clock       func_a (ref_a)                 func_b (ref_b)
=========== ============================== =================================
rx_clk      65 MHz (15.385 ns), input      58.7 MHz (17.036 ns), input
tx_clk      65 MHz, output, core clock / 2 58.7 MHz, output, core clock / 2
ring_clk    10 MHz (100 ns), input         10 MHz (100 ns), input
=========== ============================== =================================

Every output is timed into 10 pF, and every input as driven by an
``sg13g2_buf_4``. The 10 pF load exceeds the output pad cell's Liberty
capacitance limit (under 2.7 pF at the slow corner) but lies inside its delay
tables, and the sign-off times the outputs into 10 pF. The timing models of
the hand-off views give 1.86 pF on each input and 1.62 pF on each output,
pad cell and bond pad included (estimate).

The board sends measurement frames no faster than one every update interval
of 252 core cycles, which is 1.94 us with ``ref_a`` and 2.15 us with
``ref_b``. The transmit margin is derived in the Boarfish-LLRF Specification,
section Transmit margin.

Reference clocks
----------------

========================================= =================== ===================
requirement                               ref_a               ref_b
========================================= =================== ===================
frequency                                 130 MHz (7.692 ns)  117.4 MHz (8.518 ns)
edge at the pin, 20% to 80% of the swing  0.8 ns at most      0.8 ns at most
duty cycle accepted, slow corner          46.1% to 52.2%      42.3% to 57.5%
duty cycle accepted, typical corner       48.3% to 53.9%      44.0% to 58.7%
duty cycle accepted, fast corner          48.8% to 54.2%      44.3% to 58.8%
duty cycle accepted, every corner         48.8% to 52.2%      44.3% to 57.5%
========================================= =================== ===================

The two references are asynchronous to each other, and ``ref_sel`` selects
one of them as the core clock. The duty cycle is the high time at the pin
over the period. Its limits keep both phases at the core clock root at
3.4 ns or more for every board edge from the fastest to 0.8 ns. They come
from the shortest root phases of the switch simulation at 50% (runs record
``switch-closing.rst``), shifted one to one by the duty error: for
``ref_a`` from both edge limits, for ``ref_b`` from the 0.8 ns edge with the
fast edge's shift taken from ``ref_a`` (estimate). In release 1.1
``ref_sel`` may change at any time, for any length of time. Release 1.0
requires each new value to hold for at least 60 ns.

Reference switch
~~~~~~~~~~~~~~~~

``ref_sel`` at 0 selects ``ref_a`` and at 1 ``ref_b``, and it may change
while the chip runs, at any time and for any length of time. Each side asks
for its reference only while the other side's whole hand-over chain is
clear, and confirms a cycle later, and every enable changes while its own
reference is low. No waveform of ``ref_sel``, pulses of any width included,
shortens a phase of the core clock, and only its low phase is stretched
while a change is under way. The outgoing reference stops driving the core
clock at most 4.5 of its periods after a change, and the core clock's low
phase then lasts at most five periods of the incoming reference (38.5 ns to
``ref_a``, 42.6 ns to ``ref_b``). Both references must run until the change
completes. Release 1.0 has the same bounds only for ``ref_sel`` values held
for 60 ns or more, and is not to be driven by a strap that may bounce. While ``rst_n`` is low the side that ``ref_sel`` does not select is
cleared, so the selected reference alone starts the core clock. A
reference that stops with any register of its hand-over chain set, while
it is selected, while its side empties after a change, or after its side
has started to take over, keeps the other side from starting. The board
must then take ``rst_n`` low with ``ref_sel`` selecting the running
reference, which clears the stopped side. Release 1.0 needed this reset
only for a reference that stopped while selected. The switch is specified in the Boarfish-LLRF Specification,
section Clock switch.

=============================== ===================================================
ports                           during a change of ``ref_sel``
=============================== ===================================================
tx_clk                          keeps running with one longer phase, because the
                                core clock's low phase is stretched, and none
                                shorter, then runs at half the new reference
tx_frame, tx_data               a drive frame in progress continues, and the data
                                still changes near the falling edge of ``tx_clk``
rx_clk, rx_frame, rx_data       unaffected, since the receive side runs on
                                ``rx_clk``
ring ports                      unaffected, since the ring runs on ``ring_clk``
=============================== ===================================================

The switch simulation of the routed netlist with delays, run with the
sign-off of commit 9800f29, changed ``ref_sel`` once inside an update and
once inside a drive frame, at the slow, typical and fast corners and at both
board edge limits. Every drive frame matched (4 of 4 in each run, and the
short frame was abandoned), the shortest phase at the core clock root was
3.489 ns, and each change took 35 to 42 ns. With the other reference held
static, low or high, the selected one started the core clock within 31 ns
of power-up for either strap value.

Reset
-----

The chip reset ``rst_n`` is active low and asynchronous. SRAM contents are
never cleared by a reset, so the coefficient and horizon banks must be loaded
over the ring after power-up.

==== =============================================== ===============================================
step board                                           chip
==== =============================================== ===============================================
1    hold ``rst_n`` low, set ``ref_sel``, run the    ``ring_out``, ``ring_frame_out``, ``tx_clk``,
     selected reference, ``rx_clk`` and ``ring_clk`` ``tx_frame`` and ``tx_data`` are 0
2    keep ``rst_n`` low for at least 2 us with these every register is cleared, SRAM contents are
     clocks running                                  kept
3    release ``rst_n``                               each domain releases after two edges of its own
                                                     clock, and ``tx_clk`` starts
4    keep ``ring_frame_in`` low until three          the ring node forwards and executes frames from
     ``ring_clk`` cycles after the release           the first cycle in which it has seen it low; a
                                                     frame still arriving is dropped (release 1.4)
5    load coefficients, horizon tables and limits
     over the ring
6    send measurement frames, after at least one     a frame is accepted once the elastic buffer has
     ``rx_clk`` cycle with ``rx_frame`` low          released, within three core and three
                                                     ``rx_clk`` periods
==== =============================================== ===============================================

========================== ====================== ================================= ========
reset                      asserted by            clears                            minimum
========================== ====================== ================================= ========
rst_n                      pad, low               every register of every domain    2 us
core soft reset            CONTROL bit 0 set      sequencer, state, drive, MAC      1 us
                                                  array, limiter, transmit framer,
                                                  capture control, elastic buffer
deframer soft reset        CONTROL bit 1 set      deframer, elastic buffer          1 us
========================== ====================== ================================= ========

The longest need inside the chip is the ring domain's reset synchronizer
with three ``ring_clk`` periods (300 ns), which 2 us covers more than six
times over. A soft-reset bit is set and cleared by two ring frames at least
104 ``ring_clk`` cycles (10.4 us) apart, so it always lasts longer than its
minimum. The effects of each reset on transfers are given in the
Boarfish-LLRF Interface, section Resets against transfers, and the minimum
lengths are derived in the Boarfish-LLRF Specification, section Resets.

Configuration ring
------------------

Chips on one ring are chained ``ring_out`` to ``ring_in`` and
``ring_frame_out`` to ``ring_frame_in``, and all run on one 10 MHz
``ring_clk``. Data is serial, MSB first, on the rising edge. A frame holds
``ring_frame_in`` high for a 32-bit header and any number of 64-bit data
words, and frames are at least 8 cycles apart. Every chip forwards every
frame exactly 32 ``ring_clk`` cycles later, so a frame passes a chain of n
chips in 32n cycles (3.2n us). The frame format, the hop count that selects
the target chip and the read deadline are specified in the Boarfish-LLRF
Interface, section Configuration ring.

Each chip's ring ports meet the budgets in Board interfaces. These do not
by themselves close a link between two chips, since an output is bounded
only at 55 ns after the edge while an input takes data until 45 ns after
it. A chain therefore relies on the chips' own timing, which the timing
models of the hand-off views give as below (estimate, with 0.8 ns edges on
every input and 10 pF on every output).

========= =============================== ====================== =====================
corner    ring_clk to ring_out and        setup at ring_in and   hold at ring_in and
          ring_frame_out                  ring_frame_in          ring_frame_in
========= =============================== ====================== =====================
slow      6.28 to 7.28 ns                 5.66 ns                -3.40 ns
typical   3.69 to 4.53 ns                 3.76 ns                -2.12 ns
fast      2.46 to 3.13 ns                 2.70 ns                -1.41 ns
========= =============================== ====================== =====================

Between neighbouring chips, with a flight time t on the board and the
receiving chip's ``ring_clk`` later than the sending chip's by s, setup
needs 7.28 + t + 5.66 ns to stay under 100 + s ns, which leaves about 87 ns
for t and s. Hold needs s to stay under t + 3.87 ns (2.46 ns of clock to
output plus 1.41 ns of negative hold, fast corner). The ``ring_clk``
distribution must keep that skew, or run the clock against the data
direction so that s is negative.

Test
----

The chip has six scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which
shift on ``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1. In test
mode every register except those of the clock switch runs on ``scan_clk``
through the clock multiplexer at the root of its domain. The reset
synchronizers then pass ``rst_n`` directly, and the core soft reset is
masked. Each ``scan_out`` is gated by ``test_mode``, so it is 0 in the
functional modes.

================ ===============================================================
signal           in shift
================ ===============================================================
test_mode        1
scan_en          1
rst_n            held high for the whole shift
scan_clk         25 MHz (40 ns) at most
ref_sel          any
ref_a, ref_b     not needed, the chains do not use them
scan_in[5:0]     applied 0 to 10 ns after the rising edge of ``scan_clk``
scan_out[5:0]    change 0 to 30 ns after the rising edge, 10 ns left to the tester
================ ===============================================================

===== ============== =============== ========= ==============
chain input          output          registers lockup latches
===== ============== =============== ========= ==============
0     ``scan_in[0]`` ``scan_out[0]`` 1,524     0
1     ``scan_in[1]`` ``scan_out[1]`` 1,524     3
2     ``scan_in[2]`` ``scan_out[2]`` 1,524     0
3     ``scan_in[3]`` ``scan_out[3]`` 1,524     0
4     ``scan_in[4]`` ``scan_out[4]`` 1,524     0
5     ``scan_in[5]`` ``scan_out[5]`` 1,519     0
===== ============== =============== ========= ==============

The lengths come from a trace of the chains in the routed netlist of the
sign-off layout of commit 9800f29. A bit applied at ``scan_in[i]`` appears
at ``scan_out[i]`` after as many ``scan_clk`` cycles as the chain has
registers, and the scan flush of that run measured exactly these lengths.
Lockup latches stand where a chain passes from one clock domain to the next
and add no cycle. No chain inverts its data.

Only shift is constrained and signed off. Capture, with ``test_mode`` at 1
and ``scan_en`` at 0, has no constraints and its timing is unchecked. The
chains have been flushed, and no test patterns for manufacturing faults have
been generated.

Hand-off views
--------------

``make views`` writes every view of release 1.4 from the repair ECO's
routed database into ``build/repair_eco/views``, and builds the layouts
first when they are not current. ``make views-1.3`` writes release 1.3's
into ``build/clock_eco/views``, ``make views-1.2`` release 1.2's into
``build/power_eco/views``, ``make views-1.1`` release 1.1's into
``build/eco/views`` and ``make views-1.0`` release 1.0's into
``build/flow/views``. The cell counts below are release 1.0's; releases
1.2 and 1.3 have release 1.1's cells, some of them smaller, and in release
1.3 two tree buffers are inverters. Release 1.4 adds 697 cells to release
1.3's and removes 339.
``VIEWS_ODB`` and ``VIEWS_CONSTRAINTS`` name another routed database and the
constraints it was signed off with.

================== ============================== ==================================================
view               file                           contents
================== ============================== ==================================================
layout             boarfish.gds                   the filled GDS with seal ring that sign-off reads
abstract           boarfish.lef                   2,585 um square block with 68 pins (64 signals,
                                                  VDD, VSS, IOVDD, IOVSS) on the 84 bond pads, every
                                                  layer in use blocked over the die
netlist            boarfish.v                     every cell (128,864), supply pins connected
simulation netlist boarfish_sim.v                 69,169 cells, without fill, antenna diodes, I/O
                                                  fillers, corner cells, supply pads and bond pads
timing models      boarfish_MODE_CORNER.lib       func_a and func_b at slow, typ and fast, cell
                                                  ``boarfish`` in library ``boarfish_MODE_CORNER``
parasitics         boarfish_CORNER.spef           extracted wires at slow, typ and fast
constraints        boarfish_MODE.sdc              func_a, func_b and shift as signed off, with the
                                                  files they source written in place
================== ============================== ==================================================

Each timing model is written in a session of its own with one corner
loaded, so that no other corner's delays reach it. It is written from the
mode's signed-off constraints without their driving cell line, because the
model would count the driving cell into every input arc, and with the
constraints' 5% on-chip variation derate in place. The constraints propagate
clocks only when ``::clock_tree_built`` is 1, which a tool that reads them
with the routed views must set first.

The views have these limits:

* ``tx_clk`` is a forwarded clock and has no arc in the models, and the
  model writer leaves out path exceptions given with ``-to`` or
  ``-through``, the transmit outputs' one-cycle hold multicycle among them.
  The transmit interface is therefore timed with the signed-off
  constraints, never with the models.
* The views take the platform's RC settings, whose vias have a tenth of
  the technology LEF's resistance, which the sign-off takes. The kit's
  extraction rules hold one process corner, so the three SPEF files carry
  the same parasitics, apart from rounding in a few dozen of
  their four million lines. The sign-off reported a different wire
  capacitance at each corner (890, 794 and 699 pF on the layout of
  9800f29). On the layout of 6cc6119, in the sessions that wrote the
  models, the worst setup slack of func_a was +0.527 ns at the slow corner
  against +0.131 ns at sign-off, +1.281 ns at the typical corner against
  +1.280 ns, and the worst hold slack at the fast corner +0.199 ns against
  +0.159 ns. Figures taken from the models are estimates.
* No model is written for shift.

On the sign-off layout of commit 9800f29 ``make views`` took 30 s with four
threads, 3 to 7 s for each timing model.

Open items
----------

* The reference's falling edge starts the core clock, and the pad's falling
  delay grows with the board's edge. At the slowest edge allowed (0.8 ns)
  and the slow corner, with the sign-off's parasitics, the latest core sink
  arrives 3.470 ns after the pad in releases 1.3 and 1.4 (func_b; 3.449 ns
  in func_a), under the specification's 3.5 ns but 0.020 ns over the
  release's own target of 3.45 ns, which would keep margin for the metal
  fill's coupling on clock nets (estimated at about 0.01 ns). Releases 1.0
  to 1.2 miss the limit (release 1.2: 3.607 ns). Board timing that rests
  on the insertion delay must use the figures of the release it builds
  with.
* Release 1.0 only: ``ref_sel`` must hold each value for 60 ns, because a
  pulse of 13 to 39 ns can enable both sides of the switch and cut a phase
  of the core clock. Release 1.1 removes this requirement.
* The kit's extra rules report the kit's bond pad against its own I/O cell
  (Pad.d1R, Pad.kR, both recommended rules), see the runs record
  ``drc-extra.rst``.
* The metal fill is not in the SPEF views. Estimated net by net it costs
  0.05 ns of setup on the worst path at the slow corner (release 1.2:
  +0.358 ns without fill, +0.305 ns with it).
* Capture (``test_mode`` 1, ``scan_en`` 0) is not constrained, and no
  manufacturing test patterns exist.
