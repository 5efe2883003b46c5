Boarfish-LLRF Interface
=======================

The chip has 64 signal pads. Every input is an ``sg13g2_IOPadIn`` and every
output an ``sg13g2_IOPadOut30mA``. Supply pads and corners are placed by the
floorplan and are not part of the netlist's ports. The update, the arithmetic
and the memory layouts are specified in the Boarfish-LLRF Specification.

Ports
-----

===== ================== ==== ================================================
edge  port               dir  function and timing
===== ================== ==== ================================================
west  rx_clk             in   65 MHz (mode A) or 58.7 MHz (mode B), asynchronous
                              to the core
west  rx_frame           in   frame strobe, sampled on rising ``rx_clk``
west  rx_data[17:0]      in   measurement word, sampled on rising ``rx_clk``
east  tx_clk             out  core clock divided by two
east  tx_frame           out  drive frame strobe
east  tx_data[17:0]      out  drive word
north ref_a              in   130 MHz reference
north ref_b              in   117.4 MHz reference
north ring_clk           in   10 MHz ring clock
north ring_in            in   ring data, sampled on rising ``ring_clk``
north ring_frame_in      in   ring frame strobe, sampled on rising ``ring_clk``
north ring_out           out  ring data, launched on rising ``ring_clk``
north ring_frame_out     out  ring frame strobe, launched on rising ``ring_clk``
south ref_sel            in   strap, 0 selects ``ref_a`` and 1 ``ref_b``, may
                              change at any time and for any length of time
                              (release 1.0: each value held 60 ns or more)
south rst_n              in   chip reset, active low, asynchronous
south test_mode          in   1 in scan shift, every scanned register on
                              ``scan_clk``
south scan_en            in   scan shift enable
south scan_clk           in   25 MHz scan clock
south scan_in[5:0]       in   scan chain inputs
south scan_out[5:0]      out  scan chain outputs
===== ================== ==== ================================================

The scan chains are stitched in the layout. In the RTL ``scan_en`` and
``scan_in`` drive nothing and ``scan_out`` is 0.

The board's timing at the pins, for every functional mode:

================ =============================================================
interface        timing
================ =============================================================
rx inputs        valid from 7.0 ns after a rising ``rx_clk`` until 1.0 ns
                 after the next one
tx outputs       setup 6.0 ns and hold 1.5 ns against rising ``tx_clk`` at
                 the pin, 10 pF on every output
ring             45 ns input and output delay against ``ring_clk``
references       edges of at most 0.8 ns from 20% to 80%
================ =============================================================

Measurement frames
------------------

A frame is ``rx_frame`` high for 18 consecutive ``rx_clk`` cycles, with
``rx_data`` carrying y[0] to y[17] as 18-bit two's complement, one word a
cycle. Frames are separated by at least one cycle with ``rx_frame`` low. A
frame of any other length is taken as a failed frame and no drive frame
answers it. The board sends frames no faster than one every update interval
(252 core cycles at 16 lanes, 1.94 us in mode A).

Drive frames
------------

A drive frame is ``tx_frame`` high for 18 ``tx_clk`` periods, with
``tx_data`` carrying u'[0] to u'[17], one word a period, with no gap. The
board samples
both on rising ``tx_clk``. The outputs change near the falling edge of
``tx_clk``. Outside frames ``tx_frame`` and ``tx_data`` are 0. ``tx_clk`` runs
whenever the core clock runs, and is low while ``rst_n`` is low. Every
committed update sends exactly one drive frame, in update order.

Configuration ring
------------------

The ring is serial, MSB first, on rising ``ring_clk``. A frame is
``ring_frame_in`` high for its whole length: a 32-bit header followed by k >= 0
data words of 64 bits. Frames are separated by at least 8 cycles with
``ring_frame_in`` low.

======== =========== =========================================================
bits     field       meaning
======== =========== =========================================================
[31:24]  hop         chips still to pass before the target
[23:22]  op          0 none, 1 write, 2 read, 3 reserved
[21]     done        set by the chip that executed the frame
[20]     error       set by the chip that executed the frame
[19:16]  0
[15:0]   address     word address of data word 0
======== =========== =========================================================

Forwarding
~~~~~~~~~~

Every chip forwards every frame with a delay of exactly 32 ``ring_clk``
cycles, so ``ring_out`` at cycle t is the possibly modified ``ring_in`` of
cycle t - 32, and ``ring_frame_out`` likewise. The path is 32 registers: the
input register, 30 stages and the output register.

* A frame arriving with hop = 0 and done = 0 is executed by this chip. It
  leaves with done = 1, hop = 0xFF and the error bit described below.
* Every other frame leaves with hop - 1 (mod 256) and is otherwise unchanged.

Execution
~~~~~~~~~

Data word j of an executed frame addresses base + j.

* Write: each complete data word is written. A partial word at the end of the
  frame is ignored. Data words leave unchanged.
* Read: each data word leaves replaced by the read data, zero extended. The
  incoming data bits are ignored. Reads have no side effects. A partial word at
  the end of the frame leaves as the leading bits of its read data.
* op 0 executed: done = 1, error = 0, nothing else.
* op 3 executed: done = 1, error = 1, nothing else.

The read of word j is issued when the word starts to arrive and its data must
be back 30 cycles (3.0 us) later, when the word starts to leave. A write is
issued when its word is complete. An access to a core resource waits for an
idle cycle of the array or a write slot, at most one update interval (2.15 us
at 16 lanes in mode B) plus the handshake of the bridge (about 0.4 us), so the
read deadline holds with about 0.4 us to spare.

The header leaves before any data word has been executed, so the error bit
cannot report the words themselves. It is decided when it leaves, from the op
code and from the base address: error is 1 for op 3, and for a read or write
whose base address is refused at that moment (see Refused accesses). A later
word whose address is refused is skipped without a flag: a read leaves as
zero and a write is dropped. A ring master must therefore keep every word of a
frame within one row of the address map.

Refused accesses
~~~~~~~~~~~~~~~~

An access is refused, and has no effect, when:

* its address is not in the map, or it writes a read-only register other than
  a counter, or it reads the coefficient broadcast range
* it needs the core (every address except ``CONTROL`` and the capture buffers)
  while ``CONTROL`` bit 0 is set, or while the core's reset, as the ring
  domain sees it, is still asserted
* it reads a capture buffer while capture is not armed and done as the ring
  domain sees it (the done level lags the core by up to three ``ring_clk``
  cycles)

Address map
-----------

Addresses are 16-bit word addresses with a 64-bit data field. Signed fields
read sign-extended to 64 bits. Other fields read zero extended. A write uses
the low bits of the data field that the field needs.

================= ==================================================== ====== ======================
address           contents                                             access reset
================= ==================================================== ====== ======================
0x0000-0x07FF     coefficient bank addr[10:8], word addr[7:0]          rw     not cleared
0x0800-0x08FF     all eight coefficient banks, word addr[7:0]          w      not cleared
0x1000-0x17FF     horizon bank addr[10:9], word addr[8:0]              rw     not cleared
0x2000-0x21FF     capture buffer addr[8], word addr[7:0], bits [31:0]  r      not cleared
0x3000            CONTROL                                              rw     0
0x3001            STATUS                                               r      0
0x3002            GAIN_SWAP                                            w      reads 0
0x3003            TABLE_LENGTH, L - 1, 8 bits                          rw     255
0x3004            TABLE_INDEX, 8 bits                                  rw     0
0x3005            CAPTURE_CONTROL                                      w      reads 0
0x3006            CAPTURE_SELECT                                       rw     0
0x3008            UPDATES, 16 bits, wraps                              r, wc  0
0x3009            ABANDONED, 32 bits, stops at the maximum             r, wc  0
0x300A            AGED, 32 bits, stops at the maximum                  r, wc  0
0x300B            LOST, 32 bits, stops at the maximum                  r, wc  0
0x300C            CLIPS, 32 bits, stops at the maximum                 r, wc  0
0x300D            SATURATIONS, 32 bits, stops at the maximum           r, wc  0
0x3020 + d        LIMIT_MIN[d], d = 0 to 17, 18-bit signed             rw     -131072
0x3040 + d        LIMIT_MAX[d], d = 0 to 17, 18-bit signed             rw     131071
0x3060 + m        STATE[m], committed x[m], m = 0 to 31, signed        r      0
0x3080 + d        DRIVE[d], u[d], d = 0 to 17, signed                  r      0
0x30FF            ID, 0x0000_0000_B0F1_00NN with NN = LANES (0x10)     r      constant
any other                                                              none
================= ==================================================== ====== ======================

"wc" means that any write clears the counter, whatever its data, without
error. Counters are cleared only by ``rst_n`` and by such a write. A clear and
an event in the same cycle leave the counter at that event's count.
``UPDATES`` wraps, and the other counters stop at 0xFFFF_FFFF. Their events
are defined in the Specification, sections Arithmetic and Measurement
frames. Every other
register with a reset value is cleared by ``rst_n``. The core soft reset clears
``STATE``, ``DRIVE`` and the capture state of ``STATUS`` and nothing else in
this table.

Register fields
~~~~~~~~~~~~~~~

================ ====== ======================================================
register         bits   meaning
================ ====== ======================================================
CONTROL          0      core soft reset, held while set
\                1      deframer soft reset, held while set
STATUS           0      active gain set
\                1      gain-set swap pending
\                2      capture armed
\                3      capture triggered
\                4      capture done
GAIN_SWAP        0      1 requests a swap of the active gain set
CAPTURE_CONTROL  0      1 arms, clearing done and triggered and setting the
                        write address to 0
\                1      1 triggers, if armed
CAPTURE_SELECT   [6:0]  source of buffer 0
\                [14:8] source of buffer 1
================ ====== ======================================================

A write of ``CAPTURE_CONTROL`` with both bits set arms and then triggers. A
trigger while not armed is ignored. Arming during a capture restarts it at
address 0 and drops a word not yet written. Whether an update is captured is
decided at its commit, so a trigger in the write slots after an update takes
effect from the next one. The capture source codes and the word format are
given in the Specification, section Memories and word layouts.

Gain set
~~~~~~~~

The active gain set is 0 after ``rst_n``. A write of 1 to ``GAIN_SWAP`` sets
the swap pending. The swap takes effect at the start of the next update, or at
once if the sequencer is idle and no frame is waiting, and in either case
before the next update. A request that lands in the write slots with no frame
waiting takes effect when the slots end. A second request while one is pending
has no further effect. The core soft reset keeps both the active set and a
pending swap. The ring may write either set at any time, but a set that spans
several ring words is only consistent once all of them have landed, so new
gains are written to the inactive set and then swapped in.

Table index
~~~~~~~~~~~

A read of ``TABLE_INDEX`` returns ``tab_index``. A write of v lands one core
cycle after the access, sets ``tab_index = v`` and clears ``have_prev``, so
the next frame to reach the core uses entry v mod L and counts nothing as
lost. ``tab_index``,
``last_seq`` and ``have_prev`` are cleared by ``rst_n`` only and kept through a
core soft reset. A new ``TABLE_LENGTH`` applies from the next frame's step. The rule itself is in the Specification,
section Measurement frames.

When requests meet
------------------

Every ring access to a core resource is executed by the core in an idle cycle
of the array or in one of the four write slots between updates, never inside
an update.

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
coefficient write to a bank that a running  lands after the update, which uses the old word.
update is reading                           The next update uses the new one.
coefficient write and a gain-set swap       both land between updates. The word is written in
                                            the set that its address names, so the order does
                                            not matter to the next update.
horizon write and the reads of a running    lands after the update, which reads the old
update                                      words. An entry spans two ring words, so an
                                            update between them sees a half-written entry.
                                            The master writes entries the index will not
                                            reach before both words land.
capture-select or table-length write        applies from the next update, or the next
                                            frame's step.
limit write                                 applies to every drive value that reaches the
                                            limiter after the write lands. In the write
                                            slots these include the rows of the last drive
                                            pass of the update just committed (rows 16 and
                                            17 at 16 lanes), which are still in the array.
STATE or STATUS read                        returns the values of the last update that
                                            committed before the access lands.
DRIVE, CLIPS or SATURATIONS read            in the write slots, the rows of the last drive
                                            pass still show the previous update and are not
                                            yet counted. After the slots every row shows the
                                            update just committed.
TABLE_INDEX write and a table step in one   the write lands first, so the stepping frame
cycle                                       uses entry v mod L and counts nothing as lost.
capture read against capture writes         refused with error until done is seen in the ring
                                            domain. After done the buffer is not written until
                                            it is armed again.
capture read after an arm or a core soft    refused once the cleared done has crossed to the
reset                                       ring domain, within three ring_clk cycles. Any
                                            ring frame after the one that armed is refused.
frame arriving while the array is busy      waits up to 16 core cycles for the array, else it
                                            is dropped whole and AGED is incremented.
frame arriving with fewer than 19 free      dropped whole, nothing written, no counter. The
buffer entries                              next frame to reach the core counts it in LOST.
frame that fails the check                  ABANDONED is incremented, no commit, no drive
                                            frame. The table index still steps.
two ring frames back to back                executed in arrival order. The last access of the
                                            first lands before the first access of the second,
                                            which starts at least 40 cycles (4 us) later.
ring frames less than 8 cycles apart        outside this interface. The outcome is not
                                            specified.
=========================================== ==================================================

Resets against transfers
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ============================ ============================ ============================ ============================
reset               rx frames                    ring frames                  access waiting in the bridge drive frame being sent
=================== ============================ ============================ ============================ ============================
rst_n               ignored while low, and       cut. Outputs are 0 while     discarded with no answer,    ends at once. tx_clk,
                    until the buffer releases    low. After release nothing   because its frame is cut.    tx_frame and tx_data are 0
                    and a low strobe has been    is forwarded or executed                                  while low.
                    seen. The sequence counter   until ring_frame_in has
                    restarts at 0.               been seen low.
core soft reset     the buffer is reset, frames  forwarded and executed.      answered with error and      ends at once with tx_frame
                    are ignored until it         Core accesses are refused.   no effect if the core had    low. The board sees a short
                    releases, and counted by     CONTROL and the capture      not yet executed it.         frame. tx_clk keeps
                    the sequence counter. An     buffers still answer.                                     running.
                    update that has not read
                    its last measurement is
                    abandoned.
deframer soft reset ignored, and counted by the  not affected.                not affected.                completes. An update that
                    sequence counter. A frame                                                              has read all its
                    being received is lost. An                                                             measurements completes and
                    update that has not read                                                               sends its frame.
                    its last measurement is
                    abandoned with no drive
                    frame.
=================== ============================ ============================ ============================ ============================

An update abandoned by a reset is not counted in ``ABANDONED``. If the core
had already taken its trailer, its frame stepped the table index. Otherwise
the next frame counts it in ``LOST``.

When a reset ends, the logic behind each port takes a transfer as soon as it
is released:

* The bridge issues a core access only once the core's own release has
  crossed back to the ring domain, at most three ``ring_clk`` cycles after
  ``CONTROL`` bit 0 is cleared. An access issued in the first cycle after the
  clear waits for that and is then executed normally, well within the read
  deadline.
* A measurement frame is accepted once the buffer's core side and then its rx
  side have released, at most three core and three ``rx_clk`` cycles after the
  reset ends, and the deframer has seen ``rx_frame`` low. A frame that starts
  earlier is ignored and counted by the sequence counter.
* After ``rst_n`` a ring frame is taken if ``ring_frame_in`` is low in the
  first ``ring_clk`` cycle after the ring domain's release.

The minimum lengths are given in the Specification, section Resets.

Known limitations
~~~~~~~~~~~~~~~~~

If ``rx_clk`` stops inside a frame, the trailer never arrives and the update
holds at control count 49 of its first observer pass. Core accesses then
wait, and a read
that is not answered when its word starts to leave goes out as zero without a
flag. A deframer soft reset abandons the update and frees the core.
