Boarfish-LLRF Specification
===========================

Boarfish-LLRF is a model-predictive RF field controller for one cryomodule of
eight coupled superconducting cavities. Every update takes eighteen 18-bit
measurements from the downconverter board (cavity probe and klystron forward
I/Q), corrects a 32-state observer of field, detuning and beam loading, applies
precomputed gains over a four-step reference horizon, clips the eighteen drive
values to their actuator limits and sends them to the modulator board.

The chip is one flat level, ``boarfish``, with its pad ring, on IHP SG13G2. It
contains a receive deframer and elastic buffer, a MAC array of ``LANES``
lanes, eight coefficient banks, four horizon banks, the drive limiter and
transmit framer, and a configuration ring with two capture buffers. The core
runs at 130 MHz. The chip is built with ``LANES`` = 16, the top level's
default. The RTL also takes 32, which only shortens the update interval, but a
32-lane chip does not fit the die (see Sizes and margins). The ports, the ring protocol and the registers are specified in the Boarfish-LLRF
Interface document.

Clocks and modes
----------------

=========== =================================== ========== ========== ========
clock       source                              func_a     func_b     shift
=========== =================================== ========== ========== ========
ref_a       north pad, 130 MHz                  7.692 ns,  7.692 ns,  7.692 ns,
                                                core       switch     switch
ref_b       north pad, 117.4 MHz, asynchronous  8.518 ns,  8.518 ns,  8.518 ns,
            to ref_a                            switch     core       switch
rx_clk      west pad, asynchronous              15.385 ns  17.036 ns  none
tx_div      divider register after its buffer   core / 2   core / 2   scan / 2
tx_clk      forwarded on the tx_clk pad         15.385 ns  17.036 ns  80 ns
ring_clk    north pad, asynchronous             100 ns     100 ns     100 ns
scan_clk    south pad                           none       none       40 ns
=========== =================================== ========== ========== ========

"switch" means that the reference clocks only the clock switch's own registers
in that mode. ``core_clk`` is created at the switch output only where the flow
needs it.

======= ========= =========== =========
mode    ref_sel   test_mode   scan_en
======= ========= =========== =========
func_a  0         0           0
func_b  1         0           0
shift   any       1           1
======= ========= =========== =========

In test mode every register except those of the clock switch runs on
``scan_clk`` through a clock multiplexer at the root of its domain
(``clk_core``, ``clk_rx``, ``clk_ring``). Setup uncertainty is 3% of each
period and hold uncertainty 50 ps.

Reference conditioning
~~~~~~~~~~~~~~~~~~~~~~

The input pad (``sg13g2_IOPadIn``) rises fast and falls slowly, and its fall
delay grows with the edge time at the pad. At the slow corner it rises in
0.13 ns and falls in 0.68 ns for a fast edge, and in 1.25 ns for an edge of
1 ns (20% to 80%). Without correction the low phase of ``ref_a`` at the pad
output would be 3.30 ns for a fast edge and 2.72 ns for a 1 ns edge.

The board must drive ``ref_a`` and ``ref_b`` with edges of at most 0.8 ns from
20% to 80% of the swing.

Each reference passes one conditioning stage,
``out = NAND(in, delayed(in))``. The stage inverts, so the core clock rises
with the pad's falling transition through one gate, and the delay chain
moves only the core clock's falling edge, which ends the high phase that
the pad's slow fall shortens. The stretch therefore lies on the inactive
edge and adds nothing to the insertion delay. The chain is an
``sg13g2_dlygate4sd3_1`` followed by an ``sg13g2_buf_1``, which places the lag
near the middle of the window that the two board edge limits leave.

With ``T`` the reference period, ``d`` the pad's fall delay less its rise
delay and ``L`` the chain's rising delay (with the gate's own difference
between its two arcs), the stage's output is high for ``T/2 - d + L`` and
low for ``T/2 + d - L``. Both phases stay at 3.4 ns or more while ``L`` lies
within ``d - (T/2 - 3.4)`` and ``d + (T/2 - 3.4)``. The window from the
kit's Liberty tables (``flow/stretch_window.py``; pad load 30 fF, board
edges 0.12 ns and 0.8 ns, 20% to 80%) is, for ``ref_a``:

======== ============ ====== ====== ====== ================ ====== ======
corner   board edge   rise   fall   L      window for L     high   low
======== ============ ====== ====== ====== ================ ====== ======
slow     fast         0.135  0.689  0.790  0.107 to 0.999   4.083  3.609
slow     0.8 ns       0.138  1.119  0.790  0.536 to 1.428   3.654  4.038
typical  fast         0.088  0.456  0.526  -0.077 to 0.815  4.003  3.689
typical  0.8 ns       0.088  0.925  0.526  0.392 to 1.284   3.534  4.158
fast     fast         0.055  0.304  0.373  -0.197 to 0.695  3.970  3.722
fast     0.8 ns       0.055  0.789  0.373  0.288 to 1.180   3.485  4.207
======== ============ ====== ====== ====== ================ ====== ======

Times are in ns. ``ref_b`` has a longer period and a wider window. These
are estimates from the tables alone: the switch, the scan multiplexer and
the tree shift both phases again, and the gate-level switch simulation with
extracted delays measures the phases at the core root at both board edge
limits. The cells behind the stage lengthen the high phase at the root by
10 to 60 ps, which helps at the slowest board edge and costs the low phase
at the fastest.

The timer would take the arc from the delayed input for the rising edge
too, although the output has already risen with the direct input, so that
arc is disabled in the constraints. The timer then places the falling edge
early by ``L``: its high phase is short and its low phase long by ``L``.
The library's pulse-width limits are under 0.9 ns, so no check is missed.
The switch's enable registers, clocked on that edge, are timed early by
``L`` too, which makes their setup pessimistic and their hold optimistic,
with over 3 ns in hand.

The conditioning, switch and multiplexer cells are kept as instantiated
through the layout, and are placed together at the die centre.

Clock switch
~~~~~~~~~~~~

The switch selects ``ref_a`` when ``ref_sel`` is 0 and ``ref_b`` when it is 1.
``ref_sel`` is asynchronous to both references and may change at any time,
for any length of time, also while ``rst_n`` is low or while one reference
is static. No waveform of ``ref_sel`` shortens a phase of the core clock.
This section describes release 1.1. Release 1.0 differs only in its request
logic (see Release 1.0 request logic below).

The switch works on the conditioned references, whose rising edges are
the pads' falling transitions. "Rising" and "low" below refer to the
conditioned clocks.

Each side has a hand-over chain of four registers, all reset by the side's
clear:

========== ======================== =====================================================
register   clock                    next value
========== ======================== =====================================================
sample     rising edge, own ref     ``ask | (sample & ~confirm & ~busy_other)``
confirm    rising edge, own ref     ``sample & ~busy_other``
settle     rising edge, own ref     ``confirm``
enable     falling edge, own ref    ``settle``
========== ======================== =====================================================

with ``ask_a = ~ref_sel & ~busy_b`` and ``ask_b = ref_sel & ~busy_a``, and a
side busy while any register of its chain is set
(``busy = sample | confirm | settle | enable``). The output is
``clk = (ref_a & enable_a) | (ref_b & enable_b)``, built from instantiated
kit cells as two levels of two-input NAND gates, so that synthesis keeps the
structure.

Normal operation
^^^^^^^^^^^^^^^^

After a change of ``ref_sel`` the outgoing side's ``ask`` falls. Its chain
empties one register a cycle, sample first, and its enable falls on a
falling edge, so its last high phase is whole. While it empties, the
outgoing side stays busy, so the incoming side does not ask. Once the
outgoing enable has fallen, the incoming side asks on its next rising edge,
confirms a cycle later if the outgoing side is still clear, and sets its
enable on the falling edge after settle. Its first high phase is whole too,
and the low phase of the core clock is stretched in between.

The argument below assumes that a change of one side's ``busy`` reaches
the other side's sample and confirm within a small part of a period. The
timing constraints bound these paths by 2 ns (the crossing bound), and the
figures below include it.

======================================= ====================== ========== ==========
interval, ``ref_sel`` held              bound                  ref_b to   ref_a to
                                                               ref_a      ref_b
======================================= ====================== ========== ==========
``ref_sel`` change to the outgoing      3.5 outgoing periods,  31.8 ns    28.9 ns
enable's fall                           set-up window and
                                        crossing bound
outgoing enable's fall to the incoming  4 incoming periods     32.8 ns    36.1 ns
first rising edge (the low phase of     and crossing bound
the core clock)
======================================= ====================== ========== ==========

The first bound is up to one period until the sample takes the change, then
confirm, settle and half a period to the enable. The second is up to one
period until the incoming sample sees the outgoing side clear, then confirm,
settle, half a period to the enable and half a period to the first rising
edge. A change that meets a sample's set-up window is taken on that edge or
the next, which adds the window's width, not a period. After a ``ref_sel``
pulse a low phase can be longer (see below), and no low phase of the core
clock exceeds five periods of ``ref_b`` and the crossing bound (44.6 ns),
except after both samples are set at once. The core clock's phases are
measured at the root of the core tree, where the two references' entry
paths differ by under 0.5 ns.

At power-up ``rst_n`` is low and the selected side's own chain may start in
any state. It may set its enable for a cycle, empty and fill again, so the
core clock runs steadily at the selected reference within 5.5 of its
periods.

Mutual exclusion
^^^^^^^^^^^^^^^^

At most one side holds a confirm, settle or enable register at any time,
and the enables are therefore never set together. An enable is set only
from its settle register, which is set only from its confirm register. A
confirm rises only if the other side was not busy at that edge, and its own
sample had been set a cycle earlier and was seen by the other side since.
For the other side to confirm in turn, it must find this side not busy,
which cannot happen while this side holds a confirm, settle or enable. Two
confirms rising near the same time would need each side to find the other
clear while each had already set its sample. This holds when the sample
and confirm of one side resolve differently after sampling the same change
of the other side's ``busy``, which is why the formal proof lets every
register that samples the other side take either value when its input has
just changed.

The ``busy`` of a side is an OR of four registers. In a normal hand-over one
of them holds its value across every edge, because the sample holds through
the edge on which its confirm rises, so ``busy`` has no glitch. When both
samples are set at once and one side's sample and confirm then resolve
apart (sample 0, confirm 1), that side's ``busy`` passes from one register
to the next on two edges with none steady, and it can dip for a moment.
The dip follows the edge of the other side that caused the split by a few
clock-to-output delays, and the other side's next edge, which could sample
it, comes a period later. Only a register that takes most of a period to
resolve could bring the two together, which the chain's resolution time
excludes as it does for any synchronizer. The formal proof treats ``busy``
as free of glitches and does not cover the dip. A variant of the proof in
which ``busy`` may dip fails, because its untimed model lets one side's
edges fall close after the other's twice in a row. One shared registered copy
of the other side's ``busy`` for sample and confirm would remove it;
release 1.1 does not have one. Every enable changes only on a falling edge of its own
reference, while that reference is low.

``ref_sel`` waveforms
^^^^^^^^^^^^^^^^^^^^^

* A pulse that no rising edge of the outgoing reference sees has no effect.
* A pulse that the outgoing sample sees but that ends before the outgoing
  enable falls: the outgoing side never stops being busy, so the incoming
  side never asks. The outgoing side asks again and refills its chain from
  the sample. Its enable may stay low for up to three periods, which
  stretches one low phase of the core clock.
* A pulse that ends after the outgoing enable has fallen but before the
  incoming sample rises: the outgoing side starts again from its sample. Its
  enable stays low for up to four periods, and the low phase reaches 4.5
  periods.
* A pulse that ends after the incoming sample has risen: a hand-over that
  has started either completes or returns cleanly. If the incoming confirm
  rises, the incoming side sets its enable for at least two full cycles and
  then hands back. If it does not, because the outgoing side became busy
  again, the incoming sample falls on its next edge, its enable never rises,
  and the outgoing side asks again. Each low phase in between obeys the
  bounds above.
* Both samples set at once (``ref_sel`` changing just as both sides ask):
  each side reads the other at its own next edge, and these edges differ.
  Either the side with the later edge finds the other already dropped and
  confirms, runs its enable for at least two cycles and hands back if
  ``ref_sel`` does not select it, or both samples fall and the side that
  ``ref_sel`` then selects asks again. The low phase is stretched by up to
  two more periods of each reference (77.1 ns at most in all).
* A change while ``rst_n`` is low: the chain of the side that ``ref_sel``
  does not select is cleared asynchronously, and the selected side starts
  as soon as the cleared side is no longer busy. A clear only lowers
  registers, so it cannot set both enables. If the cleared side was the
  running one, the core clock may end with a short high phase, which is
  harmless because every register on it is held in reset.
* A change while one reference is static: a change to a reference that
  stopped before its sample rose empties the running side, and the core
  clock then stops. When ``ref_sel`` returns, the running side is not
  blocked (the static side is not busy) and starts again. A reference that
  stops with any register of its chain set keeps its side busy, so the other
  side cannot start: this is the case for a reference that stops while it is
  selected, while its chain empties after a change, or after its sample has
  risen during a hand-over. Only ``rst_n`` low with ``ref_sel`` selecting the
  running reference clears the stopped side, and the board must apply that
  reset when a reference is lost. Power-up with one reference static works
  the same way: ``rst_n`` is low at power-up, and the side that ``ref_sel``
  does not select is cleared.
* A metastable first stage: sample samples ``ref_sel`` and the other side's
  ``busy``, and confirm samples the other side's ``busy``. Each has a full
  period to resolve before the next register of its chain takes it (confirm
  and settle). Either resolved value, for each of the two independently,
  gives one of the cases above. The enable register never samples an
  asynchronous signal.

While ``rst_n`` is low, the side that ``ref_sel`` does not select is held
cleared, so the selected reference alone starts the core clock even when the
other one is not running. The switch's registers stay on the references in
test mode and are never scanned.

In ``func_a`` the timing constraints hold ``enable_a`` at 1 and ``enable_b`` at
0 by case analysis on the enable registers' outputs, and the reverse in
``func_b``.

Release 1.0 request logic
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 has two synchronizer registers in place of sample, confirm and
settle, with ``request_a = ~ref_sel & ~enable_b`` and ``request_b = ref_sel & ~enable_a``
as their inputs. A side sees only the other side's enable, which trails the
other side's request by two synchronizer stages. A ``ref_sel`` change that is
reversed during a hand-over (pulses of about 20 ns) can therefore start both
sides, and the core clock then shows phases of about 1 ns. Release 1.0
requires each ``ref_sel`` value to hold for at least 60 ns. Release 1.1
removes that requirement.

Update schedule
---------------

An update is a pass over the MAC array. In each busy cycle one 18-bit operand
is broadcast to every lane, and each lane multiplies it by its own 16-bit
coefficient and accumulates. The observer has 32 rows of 68 operands and the
drive 18 rows of 56 operands, whatever the lane count.

========= ========================================== ============== =========
phase     operands, in order                         cycles a pass  rows
========= ========================================== ============== =========
observer  x[0..31], u[0..17], y[0..17]               68             32
drive     r[0..23], x'[0..31]                        56             18
========= ========================================== ============== =========

With N lanes the observer takes 32/N passes (rows pN to pN+N-1 in pass p) and
the drive ceil(18/N) passes (rows qN to qN+N-1, rows from 18 on idle). The
sequencer issues the operands of a pass in consecutive cycles and stalls only
between passes or for the frame check (see Update start and frame check).

==== ================== ================ ============== ==============
N    busy cycles C      interval T       rate, mode A   rate, mode B
==== ================== ================ ============== ==============
32   68 + 56 = 124      128              1.016 MHz      917 kHz
16   136 + 112 = 248    252              516 kHz        466 kHz
==== ================== ================ ============== ==============

The interval T = C + 4 includes four write slots after every update. They are
always kept, even with a frame waiting, and they are where ring accesses to
the core land when the array is busy. The slots follow the last drive operand,
so they come before the results of the last drive pass leave the array. A
ring access is copied into core registers one cycle after its request and is
executed from that copy.

The chip runs at 16 lanes, so T is 252 core cycles, which the workload run of
the testbench measured. The specification's goal of 128 update cycles was set
for 32 lanes and stays open.

Lanes with no row in a pass have their multiplier, accumulator and coefficient
registers clock-gated. Their rounding stage and result chain stage keep
running, because results of the previous pass may still be passing through
them. Results leave the array on a shift chain, one a cycle, lane 0 first.
Drive values pass the limiter as they leave the chain. The limiter selects the
row's limits a cycle ahead and compares in a pipeline stage of its own.

Latency
~~~~~~~

The first drive word must leave the pins within T + 16 core cycles of the
measurement frame's last word, 268 cycles at 16 lanes. The steps below count
from the last word at the pins, with the receive clock at half the core clock.

========================================================= ==========
step                                                      core cycle
========================================================= ==========
first word at the pins (17 receive periods earlier)       -34
first word readable in the core, update starts            -28
trailer readable                                          about +8
first measurement operand, control count 50 of pass 0     +22
last drive operand issued (248 busy cycles)               +219
row 17 leaves the limiter, drive frame starts             about +231
tx phase, east registers and pads                         about +235
========================================================= ==========

At 16 lanes rows 0 to 15 leave the array during the second drive pass and
rows 16 and 17 after it, so the drive frame waits for row 17 (see Transmit).
The unit testbench of the update engine measured 234 cycles with an array
latency of 8 cycles. The limiter's compare stage has added one cycle since,
so the estimate is about 235. The workload and mode_b runs of the testbench
measured 234, and the mismatch run, in which frames wait for the array, up to
238. A frame may wait up to 16 cycles before the age rule drops it, which
keeps the latency under the bound.

Arithmetic
----------

Measurements, states, references and drives are 18-bit two's complement.
Coefficients are 16-bit two's complement, with 12 fractional bits (4096 is
1.0).

* Each product is 34 bits and is accumulated exactly in 40 bits. 68 products
  of at most 2^32 cannot overflow.
* A row result is ``(acc + 2048) >>> 12``, an arithmetic shift, so halves round
  towards plus infinity (2048 gives 1, -2048 gives 0, -2049 gives -1).
* The result saturates to the range -131072 to 131071. Every saturated row
  result increments ``SATURATIONS`` as it leaves the array. Idle rows give no
  result and count nothing.
* Observer row m: ``x'[m] = result(sum over k of A[m][k] * op[k])`` with
  ``op[0..31] = x[0..31]`` (committed state), ``op[32..49] = u[0..17]``
  (previous limited drive), ``op[50..67] = y[0..17]`` (measurement words 0 to
  17 of the frame).
* Drive row d: ``v[d] = result(sum over k of K[d][k] * op[k])`` with
  ``op[0..23] = r[0..23]`` and ``op[24..55] = x'[0..31]``.
* Limiter: ``u'[d]`` is ``max_d`` if ``v[d] > max_d``, else ``min_d`` if
  ``v[d] < min_d``, else ``v[d]``. The maximum is tested first, so with
  ``min_d > max_d`` the output is ``max_d`` above the maximum and ``min_d``
  otherwise. Every clipped value increments ``CLIPS``. The limits reset to
  -131072 and 131071.
* Commit: ``x := x'`` when the last drive operand is issued, and
  ``u[d] := u'[d]`` as each value leaves the limiter. Both reset to 0.
* The drive frame carries ``u'[0..17]`` in order.

An update abandoned at its frame check counts nothing, because no result has
left the array by then. ``SATURATIONS`` also counts the results of finished
passes of an update that is abandoned later. At 16 lanes this happens to an
update cut by an elastic-buffer reset in its second observer pass, which has
already counted the saturations of its first. Clips are counted as drive
values leave the limiter, so an abandoned update counts none. The reference
model of the project follows this section bit for bit.

Memories and word layouts
-------------------------

================== ================================ ===== ========================
memory             macro                            count size (um)
================== ================================ ===== ========================
coefficient bank   RM_IHPSG13_1P_256x64_c2_bm_bist  8     784.48 x 118.78
horizon bank       RM_IHPSG13_1P_512x64_c2_bm_bist  4     784.48 x 191.34
capture buffer     RM_IHPSG13_2P_256x32_c2_bm_bist  2     702.83 x 136.97
================== ================================ ===== ========================

Each macro sits behind its own wrapper (``sram_coefficient``,
``sram_horizon``, ``sram_capture``) with ``A_DLY`` and ``B_DLY`` tied to 1 and
the BIST inputs held inactive. SRAM contents are never cleared by a reset.

Coefficient banks
~~~~~~~~~~~~~~~~~

Gain set s (0 or 1) uses words 128s + w of every bank, w = 0 to 123. Words 124
to 127 of each set are unused. Bank b serves lanes l = b*N/8 + j, j = 0 to
N/8 - 1. A word holds four coefficients, those of its N/8 lanes over 32/N
consecutive cycles. The coefficient for lane j at cycle offset c
(c = 0 to 32/N - 1) is in bits ``[16*(c*N/8 + j) +: 16]``.

======== ================================================ ================
phase    word w for pass p or q, cycle t                  coefficient
======== ================================================ ================
observer p*(68*N/32) + floor(t/(32/N)), t = 0 to 67       A[p*N + l][t]
drive    68 + q*(56*N/32) + floor(t/(32/N)), t = 0 to 55  K[q*N + l][t]
======== ================================================ ================

The cycle offset is c = t mod (32/N). Drive rows from 18 on hold any value. At
32 lanes, word w is operand t = w of the observer and word 68 + t is operand t
of the drive, and lane 4b + j uses bits ``[16j +: 16]`` of bank b. At 16 lanes
the observer passes use words 0 to 33 and 34 to 67 and the drive passes words
68 to 95 and 96 to 123. A gain set needs 3,184 coefficients of the 3,968 that
its 124 words in the eight banks hold.

Each bank is read once every 32/N busy cycles. The active gain set changes
only between updates (see the Interface document, section Gain set).

Horizon banks
~~~~~~~~~~~~~

Bank h holds horizon step h + 1. Table entry i (0 to 255) uses words 2i and
2i + 1 of every bank.

======== =============== =============== ===============
word     bits [17:0]     bits [35:18]    bits [53:36]
======== =============== =============== ===============
2i       r[6h]           r[6h + 1]       r[6h + 2]
2i + 1   r[6h + 3]       r[6h + 4]       r[6h + 5]
======== =============== =============== ===============

Bits [63:54] are ignored. For each step the six references are setpoint I,
setpoint Q, beam-loading I, beam-loading Q, feed-forward I and feed-forward Q.

Each bank is read twice an update (words 2i and 2i + 1), during the observer
phase. A read takes two cycles: the address is held, the bank is not accessed
in the following cycle, and the capture register loads in the second cycle.
The slow-corner clock-to-output of the bank (6.4 to 6.6 ns) leaves no room in
one cycle, so this path has a two-cycle setup exception, backed by a
testbench assertion that the bank is never accessed in the cycle after a read.

Capture buffers
~~~~~~~~~~~~~~~

An update that commits while capture is armed and triggered and not done
writes one word ``{update_count[13:0], value[17:0]}`` to each buffer, at
addresses 0, 1 and so on up to 255, then sets done. Whether an update is
captured is decided at its commit, and the word is written in the cycle after
u'[17] leaves the limiter. ``update_count`` is the value of ``UPDATES`` after
this commit. The value is chosen by the buffer's field of
``CAPTURE_SELECT``.

============= ===================
code          value
============= ===================
0 to 31       x'[code]
32 to 49      u'[code - 32]
50 to 67      y[code - 50]
68 to 127     0
============= ===================

Port A is written on the core clock. Port B is read on ``ring_clk``, and only
after done.

Measurement frames
------------------

A frame is ``rx_frame`` high for consecutive ``rx_clk`` cycles, with one
``rx_data`` word a cycle. A good frame has exactly 18 words. Frames are
separated by at least one cycle with ``rx_frame`` low.

Frame sequence
~~~~~~~~~~~~~~

The deframer keeps an 8-bit frame sequence counter, cleared only by ``rst_n``.
It counts every rising edge of the sampled strobe, including frames ignored
during a deframer reset and frames dropped for lack of room. The sequence
number of a frame is the count before its own increment, so the first frame
after ``rst_n`` has sequence 0.

Elastic buffer
~~~~~~~~~~~~~~

The buffer has 32 entries of 20 bits ``{first, last, data[17:0]}``, with Gray
pointers and two-stage synchronizers in each direction.

* At a frame's first word the write side checks the free entries. With fewer
  than 19 free, the whole frame is dropped and nothing is written.
* Otherwise at most 18 words are written, word 0 with ``first = 1``, followed
  by one trailer ``{first = 0, last = 1, data[17] = ok, data[7:0] = sequence}``.
* The trailer is written in the cycle after the 18th word, or in the first
  cycle in which the strobe is seen low, whichever comes first.
* ``ok`` is 1 exactly when the strobe was high for 18 cycles and low in the
  cycle after word 17.
* A short frame (strobe low after k < 18 words) keeps its k words and gets
  ``ok = 0``.
* A long frame (strobe still high after word 17) gets its trailer with
  ``ok = 0`` in that cycle, and its later words are discarded until the strobe
  is low again.

Update start and frame check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update starts when the head entry is the first entry of a frame, readable
in the core, and the array is idle after its four write slots. The first
observer pass runs while the rest of the frame arrives. If no good trailer is
readable at control count 49 of the pass, the pass stops there without
issuing that operand (u[17]) and is replayed from its start once the trailer
arrives, so the measurement operands from count 50 on always follow a checked
frame. With ``ok = 0`` the update is abandoned: ``ABANDONED`` is incremented,
the frame's entries are popped, nothing is committed and no drive frame is
sent.

Age rule
~~~~~~~~

An update may start at most 16 core cycles after the head frame's first entry
became readable. At 17 cycles the frame is dropped whole and ``AGED`` is
incremented. Its entries are popped as they arrive, up to and including its trailer. This keeps
the latency bounded when the receive and core clocks come from different
references.

Table index
~~~~~~~~~~~

The horizon table has L entries, 1 to 256 (``TABLE_LENGTH`` holds L - 1). The
core keeps ``tab_index``, ``last_seq`` and ``have_prev``. For every frame that
reaches the core, whether it is updated, abandoned or aged, the following is
done at its trailer:

* ``delta = (seq - last_seq) mod 256`` if ``have_prev``, else 0
* ``tab_index = (tab_index + delta) mod L``
* ``LOST += delta - 1`` if ``have_prev`` and ``delta > 0``
* ``last_seq = seq`` and ``have_prev = 1``

An updated frame reads horizon entry ``tab_index`` as it stands after this
step. The index therefore follows the frames at the pins, and a frame that is
lost, fails its check or ages never shifts the table for the frames after it.
``rst_n`` alone clears ``tab_index``, ``last_seq`` and ``have_prev``. The
core soft reset keeps them, so frames missed during that reset are counted as
lost and the index stays in step with the board. A write of v to
``TABLE_INDEX`` takes effect one core cycle after the register access. It sets
``tab_index = v`` and ``have_prev = 0``, so the next frame uses entry v mod L.

The modulo is a restoring division of 11 cycles. Steps may come closer than
that (an aged frame and a short frame behind it came 7 cycles apart), so a
step that arrives while a division runs is kept, and the deltas kept are
added to the index in one more division that starts in the cycle after the
running one ends. A write drops the deltas kept before it. An updated frame
reads the index once no division is running or kept.

The sequence number counts frames at the pins in 8 bits, so the rule holds
while two frames that reach the core are fewer than 256 apart at the pins.
While frames reach the core, the age rule and the buffer's room keep them far
closer. While none does (a soft reset, a held deframer, a board that sends
nothing), the core follows the deframer's count in blocks of 64: the count's
top two bits cross to the core in Gray code through two-stage synchronizers.
When the buffer is empty and that count has reached the second block after
the one that holds ``last_seq``, no frame up to the end of the previous block
can still reach the core. Those frames are counted as lost: ``LOST`` grows by
their number, ``tab_index`` steps by it and ``last_seq`` becomes the last of
them. The next frame to reach the core is then less than 256 frames ahead,
so every frame at the pins is counted however long the gap.

The board must send frames no faster than one every T core cycles. Frames
sent faster wait, and are then aged or dropped for lack of room, and counted.

Transmit
--------

``tx_clk`` is the core clock divided by two. The divider is a register on the
core clock that toggles every cycle, is reset by ``rst_n`` only, and drives a
kit buffer whose output is the ``tx_div`` clock and the ``tx_clk`` pad. The
clock runs whenever the core clock runs, and is low while ``rst_n`` is low.

The transmit registers run on the core clock and load only in the tx phase,
the core cycle in which ``tx_div`` is high. The data therefore changes at the
pins near the falling edge of ``tx_clk``, one core period before the rising
edge on which the board samples it. A drive frame is ``tx_frame`` high for 18
``tx_clk`` periods with ``tx_data`` carrying ``u'[0]`` to ``u'[17]``.
``tx_frame`` and ``tx_data`` are 0 outside frames. With 18 lanes or more the
frame starts when row 0 leaves the limiter. Below 18 lanes the drive rows
leave in more than one pass, so the frame starts when row 17 leaves the
limiter and the 18 words are sent back to back.

The timer pairs data launched at a core edge with the coinciding ``tx_clk``
edge for hold. A one-cycle multicycle hold from the core clock to the
transmit ports moves that check to the right edge. Its reason is the tx-phase
load enable, which a testbench assertion checks on every transmit register
load.

Resets
------

=================== ======================= ================================ ===========
reset               source                  clears                           minimum
=================== ======================= ================================ ===========
rst_n               pad, active low,        every register of every domain,  2 us
                    asynchronous            configuration included
core soft reset     CONTROL bit 0, level    sequencer, state x, drive u,     1 us
                                            MAC array, limiter, transmit
                                            framer, capture control, the
                                            elastic buffer
deframer soft reset CONTROL bit 1, level    deframer, the elastic buffer     1 us
=================== ======================= ================================ ===========

``rst_n`` reaches the core, rx and ring domains through one reset synchronizer
each, which asserts asynchronously and releases after two edges of its own
clock. The soft resets are ring-domain register bits. The core soft reset bit
enters the core through a two-stage synchronizer, whose output clears the
core datapath reset synchronizer on a core clock edge. The core datapath
reset therefore asserts and releases on core clock edges, and ``rst_n`` alone
clears it asynchronously. Registers that the core soft reset keeps (the table
index state, the gain set and a pending swap, the counters) load from
registers that it clears, so they see the clear only at a core edge and never
inside their setup and hold window. The deframer soft reset reaches the
deframer as a synchronous hold through the buffer handshake. In test mode
every reset synchronizer passes ``rst_n`` directly, so shifting the ring
registers cannot reset the core. Every control register (state machines, valid bits,
pointers, synchronizer stages and the ring's forwarding strobe) is cleared
asynchronously by its domain's reset, and data-only registers are qualified by
a cleared valid bit.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the whole chip except SRAM contents: counters, configuration
registers, the frame sequence counter, the table index and ``CONTROL``
included. While it is low, ``ring_out``, ``ring_frame_out``, ``tx_clk``,
``tx_frame`` and ``tx_data`` are 0.

The core soft reset stops the core datapath. An update in progress is
abandoned, ``x`` and ``u`` are cleared, a drive frame in progress ends with
``tx_frame`` low, and capture is disarmed. Counters, limits, ``TABLE_LENGTH``,
the table index state, ``CAPTURE_SELECT`` and the gain set with any pending
swap are kept. The ``tx_clk`` divider keeps running.

The deframer soft reset stops the receive side. Frames at the pins are
ignored, but still counted by the sequence counter. The core keeps running and
sends no drive frame until frames arrive again.

The elastic buffer is reset as one unit by any of the three resets. ``rst_n``
asserts its reset in both domains at once. A soft reset reaches the core side
through a synchronizer, and the rx side follows the core side's hold through
another, so in the rx domain it asserts about two ``rx_clk`` cycles later. An
update that has not yet read its last
measurement word is abandoned with no commit and no drive frame and is not
counted in ``ABANDONED``. An update that has read all its measurements
completes normally. The release is a handshake: the core side releases first,
and only when the sequencer is idle, and then the rx side releases. After the
release the deframer accepts a frame only once it has seen ``rx_frame`` low,
so a frame cut by the reset is never taken in part.

No port accepts a transfer while the logic behind it is in reset. Frames at
``rx_frame`` are ignored while the deframer or the buffer is in reset. A ring
access to a core resource while the core is in reset is answered with error
and has no effect. After ``rst_n`` the ring node forwards and executes nothing
until it has seen ``ring_frame_in`` low. Drive frames are sent only by a core
out of reset.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and the soft resets after their
synchronizers, so the length of each is set by what must happen while it is
held: clocks that must start, and synchronizers that must
see their own clock edges. Each synchronizer chain is given two edges of its
own clock plus one period for the phase at which the reset arrives.

For ``rst_n``, with the selected reference, ``rx_clk`` and ``ring_clk``
running:

============================================ ============================= ==========
what must happen                             edges                         mode B
============================================ ============================= ==========
clock switch starts the selected reference   two rising and one falling    34 ns
                                             edge, plus one period
core reset synchronizer, after the switch    three core periods            26 ns
rx reset synchronizer                        three rx_clk periods          51 ns
ring reset synchronizer                      three ring_clk periods        300 ns
elastic buffer                               asserted in both domains by
                                             rst_n directly, no handshake
                                             until release                 none
============================================ ============================= ==========

The longest is the ring domain at 300 ns. ``rst_n`` must be held low for at
least 2 us, which covers that more than six times over. If the forwarding strobe of the ring were flushed instead
of cleared, it would need 32 more ``ring_clk`` cycles (3.2 us).

For a soft reset, the request passes one ring register (one ``ring_clk``
period), crosses into the core (three core periods, and one more before the
core datapath reset asserts), and the core side's hold
must reach the rx side (three ``rx_clk`` periods), about 180 ns in mode B. A soft-reset bit must stay set for at least 1 us. Setting and
clearing it takes two ring frames, at least 104 ``ring_clk`` cycles (10.4 us)
apart, so in practice it is always longer.

After any reset the buffer handshake takes up to three core and three rx
periods before frames are accepted again. The first ring access to the core
after a soft reset arrives at least 10.4 us later and finds the core running.

Floorplan
---------

The die is square. The coefficient banks and their lanes stand in two tile
columns, west and east, each as wide as a 256x64 bank (784.48 um). In each
column two tiles are stacked, and each tile is a lane band between two banks
whose pin edges face it (the upper bank unrotated, pins down, and the lower
bank flipped, pins up). Each lane sits in the slot under its own
coefficient pins, so no coefficient bus crosses an SRAM. The middle banks of
a column (banks 1 and 2 in the west, 5 and 6 in the east) lie back to back.

================== ======== ======================== ==============
tile               column   banks                    lanes (N = 16)
================== ======== ======================== ==============
north-west         west     0 (pins down), 1 (up)    0 to 3
south-west         west     2 (pins down), 3 (up)    4 to 7
north-east         east     4 (pins down), 5 (up)    8 to 11
south-east         east     6 (pins down), 7 (up)    12 to 15
================== ======== ======================== ==============

Between the columns runs the spine, from north to south. It holds the state
registers, the drive history, the horizon operand register, the broadcast
root, the sequencer, the limiter and, at the die centre, the clock root. The
broadcast enters each lane band from the spine, so the state vector never
needs Metal5 over an SRAM. Results return to the spine on the chain.

The horizon banks form two rows at the south, banks 0 and 1 pins down above a
read channel and banks 2 and 3 pins up below it. The read registers sit in
that channel, which joins the spine. The capture buffers sit at the north
corners, pins down, with the ring logic between them. The conditioning
stages, the clock switch and the scan multiplexer stand together at the die
centre. The rx capture registers and the buffer storage form a strip along
the west pads. The transmit data and frame registers, the divider and the
``tx_clk`` buffer form one placement region of 80 by 120 um at the middle of
the east edge, so that the tree clocks them from one branch.

Every SRAM is placed unrotated or flipped about its horizontal axis, so its
Metal4 supply pins run north to south and the Metal5 straps cross them.

========= =======================================================================
pad side  ports
========= =======================================================================
west      rx_clk, rx_frame, rx_data[17:0], core and I/O supplies
east      tx_clk, tx_frame, tx_data[17:0], at least two IOVdd/IOVss pairs, no
          core supply
north     ref_a, ref_b, ring_clk, ring_in, ring_frame_in, ring_out,
          ring_frame_out, core and I/O supplies
south     ref_sel, rst_n, test_mode, scan_en, scan_clk, scan_in[5:0],
          scan_out[5:0], core and I/O supplies
========= =======================================================================

Clock pads sit in the middle of their edges. There are 64 signal pads.

Power uses Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal straps
with the core ring, and Metal5 straps over the SRAMs. Signals use Metal1 to
Metal5.

Sizes and margins
-----------------

Area
~~~~

The SRAM area is 8 x 0.0932 + 4 x 0.1501 + 2 x 0.0963 = 1.538 mm2 from the
LEF sizes. With a halo of three rows (11.34 um) around each macro, and the
halos of neighbouring macros merged, the floorplan script counts 1.78 mm2.

The pad ring takes about 340 um a side: 140 um of seal ring and bond pad,
180 um of I/O cell and about 20 um of core ring. A die of at most 7 mm2 is at
most 2,645 um square, so the core is at most about 1,965 um square
(3.86 mm2), and each edge holds at most 25 pads of 80 um with supply pads
included.

Utilization is the standard-cell area over the core area left after the SRAMs
and their halos, and the target is 66%. The core side is therefore
``sqrt(cells / 0.66 + 1.78 mm2)``, and the die limit allows at most about
(3.86 - 1.78) x 0.66 = 1.37 mm2 of placed standard cells. Placed cells are the
synthesized cells plus about 15 um2 a register for scan, plus 15 to 20% for
the clock tree and repair.

The figures below are from synthesis at the slow corner with registers kept
one to one, without pads and SRAMs. The 32-lane column adds 15% for the tree
and repair. At 16 lanes the core and die sides are those of the floorplan
script, which adds 9%, the ratio measured on the last placement.

=================================== ============== ==============
item                                32 lanes       16 lanes
=================================== ============== ==============
cells                               84,232         55,290
registers                           11,667         9,057
standard-cell area                  1,267,713 um2  871,536 um2
placed standard cells               about 1.65 mm2 1.09 mm2
core side                           about 2,070 um 1,852 um
die side                            about 2,750 um 2,585 um
die                                 about 7.6 mm2  6.68 mm2
=================================== ============== ==============

At 32 lanes the placed cells exceed the 1.37 mm2 that the die limit allows,
and would still need 1.57 mm2 with 9%, so ``LANES`` is 16. The two runs differ
by about 1,810 cells and 24,800 um2 a lane. At 16 lanes the die is set by the
pads: 24 pad sites of 81 um on the longest side need 2,585 um, while the core
with its pad ring would need 2,572 um (the script keeps 40 um for the core
ring).

The outline was frozen with the RTL: 489 rows of 3,851 sites (a core of
1,848.48 by 1,848.42 um) in a die of 2,585 um square, 6,682,225 um2. The
floorplan script keeps it whatever the cell count does later and reports
the utilization that results.

In each column the SRAMs stack to 994.8 um. At 1,852 um of core height the
floorplan script gives lane bands of 326.7 um and a spine of 283.2 um.

Clock
~~~~~

The insertion delay from any clock pad through the conditioning stage and both
multiplexers to the registers must stay under 3.5 ns in each mode, and the
core skew under 0.6 ns. Port registers of each clock stay within 300 ps of
that clock's mean arrival, and the transmit registers and divider within
100 ps of each other. Release 1.3 aims its latest core sink at 3.45 ns,
which leaves 0.05 ns for the metal fill's coupling on clock nets and for
the tree's variation between builds. The budget of the latest sink's path
at the slow corner in func_a, on release 1.3's routed layout, with the
slowest board edge at the pad, the technology LEF's via resistance and the
slow corner's 1.12 times the extraction's nominal capacitance:

============================================= ==========
stage                                         delay
============================================= ==========
pad, falling transition, 0.8 ns board edge    1.212 ns
four inverters from the north pads to the     0.308 ns
die centre
conditioning gate and switch                  0.273 ns
scan multiplexer                              0.222 ns
root inverter pair (inv_8, inv_16)            0.226 ns
tree levels 2 to 6 to the latest register     1.209 ns
total                                         3.449 ns
============================================= ==========

func_b's path differs only at the entry (reference wire 0.331 ns, 3.470
ns in all). The mean core sink arrives 0.113 ns before the latest.

The core clock rises with the pad's falling transition (see Reference
conditioning), so the conditioning lag is not in this path, but the pad's
falling delay grows with the board's edge: with the constraints' board
driver in place of the 0.8 ns edge it is about 0.35 ns shorter. Each
reference crosses to the centre through four kept ``sg13g2_inv_16``, which
make the two references' wires alike. ``scan_clk`` enters from the south at
about the same distance from the centre as the references from the north.

The tree is built from the 8 and 16 drive buffers and inverters only, with
leaf buffers of 2 and 4 drive on early branches, and the transmit registers
and divider hang below one kept buffer in their region, so that the tree
gives them one subtree. The multiplexer drives an ``sg13g2_inv_8`` beside
it, which drives an ``sg13g2_inv_16`` 200 um away; that pair replaces the
two buffers of releases 1.0 to 1.2, keeps the clock's polarity with two
stages instead of four, and feeds the two level 2 buffers, one for each
half of the core. Five levels below the pair reach the registers; the lane
clock gates sit at level 3 or 4 with four or five levels below them.

The project's clock report (``make clock-report``) measures, in every mode
at the slow, typical and fast corners, the arrival at every core clock sink
from the clock pad's input pin, with the slowest board edge at the
reference pads. Its parasitics are those of the sign-off: the OpenROAD
extraction of the layout with the kit's rules and the technology LEF's
via resistance, capacitance times 1.12 at the slow corner and 0.88 at the
fast one, and port nets left unextracted. Insertion is judged on the
latest sink, and skew as the spread of the latest arrivals over all core
sinks, SRAMs included. Releases 1.0 to 1.2 miss the limit (release 1.2:
3.607 ns in func_b at the slow corner). Release 1.3 meets it (3.470 ns)
and misses its own target of 3.45 ns by 0.020 ns in func_b.

Transmit margin
~~~~~~~~~~~~~~~

The board samples ``tx_data`` on rising ``tx_clk`` with 6.0 ns of setup and
1.5 ns of hold, into 10 pF. The margin in mode A at the slow corner, with the
pad delays into 10 pF (about 4.1 ns rising) taken from the pad tables
(estimate):

=================================================== ============
item                                                ns
=================================================== ============
data change to the next sampling edge (one core     7.69
period)
board setup                                         -6.00
setup uncertainty, 3% of 15.385 ns                  -0.46
5% on-chip variation on both pad delays             -0.41
skew within the transmit group                      -0.10
divider buffer ahead of the tx_clk pad              +0.10
margin                                              about 0.8
=================================================== ============

In mode B the core period is 8.52 ns and the margin is about 1.6 ns. The hold
margin is about 5.6 ns in mode A, because the data changes half a ``tx_clk``
period after the sampling edge.

Release 2.0 clock gating
------------------------

Release 2.0 keeps release 1.1's function and gates the clocks of registers
that load rarely. Synthesis takes a load enable as a clock gate only where
the registers' clock comes from a port, so three units are synthesized each
as its own top, the rest of the chip is synthesized with them as boxes, and
the netlists are joined. In these units each load enable of 8 bits or more
is given ``sg13g2_slgcp_1`` gates, the kit's latch-based clock gate (pins
GATE, SCE, CLK and GCLK). The instances are under
``u_controller.u_update_engine``.

============= ================ ===== ========= ===================================
unit          instance         gates registers gated groups
============= ================ ===== ========= ===================================
operand spine ``u_spine``      300   1,908     state, drive and horizon rows
register file ``u_registers``  119   734       limit tables, read data, select
                                               codes, table length
MAC array     ``u_array``      56    448       bank upper words, configuration
                                               read data, write data
total                          475   3,090
============= ================ ===== ========= ===================================

Synthesis splits an 18-bit state or drive row over three gates of six
registers, so that no gate drives more than eight, the fanout limit of the
gate's output: 475 gates on 134 enable nets. The layout joins the gates
that share their clock, enable and test enable nets into one, which drives
their registers through a tree of its own. The floorplan stage's timing
repair buffers some enable nets before the join, so 143 inferred gates
stand in the layout (90 in the operand spine, 39 in the register file and
14 in the MAC array). The MAC array's lanes keep the 16 lane
gates of the RTL, whose test enable is ``test_mode``. All other registers
are clocked as in release 1.1. The clock entry, the synchronizers, the
transmit divider and the port registers of the receive, transmit and ring
clocks are left ungated by design. The horizon banks' ``read_data`` capture
and the capture control's ``done`` register stay in the top synthesis
because the constraints name them. The remaining registers have no load
enable, load in sets of fewer than 8 bits, or lie outside the three units.

Synthesis ties the test enable (SCE) of each inferred gate low, and the
scan stage of the layout connects it to the core side of ``scan_en``. In
shift ``scan_en`` is 1, so every gate passes the clock and every gated
register shifts. In capture and in function ``scan_en`` is 0 and each gate
follows its enable, as in the synthesized netlist and the RTL. The inferred
gates must not take ``test_mode`` as the lane gates do. Their registers
would then load on every clock in test mode, which the RTL does not, and a
layout built that way failed the sign-off's equivalence check on all 3,090
gated registers.

Clock tree
~~~~~~~~~~

The core tree is built by the router's tree builder with the settings of
releases 1.0 to 1.3 (leaves aimed at 150 ps of slew at the slow corner, the
8 and 16 drive buffers and inverters, and the non-default rule above the
registers). Before it:

* The gates that share their clock, enable and test enable nets are
  joined into one gate, before placement, just after their test enable is
  tied (above). With one gate for each six to eight registers, the builder
  hung a buffer under each of 459 gates at level 6 and balanced the whole
  core one level deeper than release 1.3's tree; with the gates joined, an
  ungated register is again five buffers below the root pair.
* A scan lockup latch clocked from a gate's output is moved to the gate's
  input clock net. In shift the gates are open, so the latch sees the same
  edges earlier, and it is no longer the latest sink behind the gate.
* Every clock gate, lane and inferred, is placed at the centre of the clock
  pins that it drives.
* The clock switch's hand-over logic (the logic cells within four stages
  before the switch's inputs) is moved to the die centre with the switch.

After the tree the core tree starts with an inverter pair. Where the
builder starts with inverters the top is kept as built, with an
``sg13g2_inv_8`` as the first, which keeps the multiplexer's NAND lightly
loaded; otherwise the buffer below the multiplexer is replaced by an
``sg13g2_inv_8`` and the buffers below it by ``sg13g2_inv_16``. Two steps
then work on the latest branches:

* On the placed tree, before timing repair, the latest core sink's way is
  taken from its leaf upwards, round by round, and the first change that
  makes the latest sink earlier in the placement estimate is kept: a cell
  on the way is hung on another tree cell of the same clock (the same gate
  above it, or none) and polarity, within 250 um, with fewer than eight
  loads and an output 0.02 to 0.12 ns earlier than its own driver's, or
  else is made the larger size of its kind. The bound keeps the early
  sinks where they are.
* On the routed tree, in the ECO stage on the extracted wires, the cells on
  the latest sink's way are made the larger size of their kind while the
  latest arrival falls. The resized cells are legalized and rerouted with
  the ECO's other changes.

Insertion budget
~~~~~~~~~~~~~~~~

Release 2.0 is held to the limits of Clock above and to release 1.3's
target of 3.45 ns. The figures in this section come from the clock report
on a development layout of the release 2.0 flow (``make gated``), at the
slow corner with the 0.8 ns board edge and the sign-off's parasitics. They
are development-build figures and belong to no release. The latest core
sink arrives at 3.506 ns in func_b and 3.473 ns in func_a (release 1.3:
3.470 and 3.449 ns), and the mean sink at 3.345 and 3.312 ns (release 1.3:
3.357 ns in func_b). Core skew is 0.294 ns at the slow corner, 0.222 ns at
the typical and 0.184 ns at the fast one, and the transmit registers and
divider lie within 0.003 ns of each other at the slow corner.

The budget below is for the latest sink's path in func_b, whose entry is
the longer. The entry from the pad to the root inverter's input is set by
the pad, the reference wire, the conditioning gate, the switch and the
multiplexer, none of which the gating changes. The latest sink is a
register of the MAC array's root write data, behind one of the two gates
whose registers lie up to 1,950 um apart; the first buffer below that gate
drives 1,419 um of wire.

=================================== ======== ============
stage                               budget   development
                                             build
=================================== ======== ============
pad to the root inverter's input    2.025 ns 2.025 ns
root inverter pair (inv_8, inv_16)  0.282 ns 0.282 ns
tree levels 2 and 3                 0.412 ns 0.412 ns
clock gate (level 4)                0.183 ns 0.183 ns
the gate's tree (levels 5 to 7)     0.548 ns 0.604 ns
total                               3.450 ns 3.506 ns
=================================== ======== ============

Under the specification's 3.5 ns the gate's tree may take 0.598 ns, and
under the 3.45 ns target 0.548 ns. Eight core sinks arrive after 3.5 ns and
187 after 3.45 ns, under four gates (the two write-data gates, one
48-register spine gate and one more array gate) and in two ungated
branches. Against release 1.3 in func_b, the mean sink is 0.012 ns earlier
and the latest 0.036 ns later: the tree's spread, 0.161 ns from the mean
to the latest sink against 0.113 ns in release 1.3, is what misses. The
layout misses the specification's 3.5 ns by 0.006 ns in func_b and meets
it in func_a, and misses the 3.45 ns target by 0.056 ns in func_b; release
2.0 is not released.
