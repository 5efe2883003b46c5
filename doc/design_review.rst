Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every finding
below has a failing case, and each fix is part of the Boarfish-LLRF
Specification unless its row says that it is open. Rows 11 to 13 come from a
second review of the fixed plan, rows 14 to 17 were found during
implementation, and rows 18 to 22 come from a review of the redesigned clock
entry, whose scope and results row 23 records. The last column names the
testbench run or flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - At 66% of the whole core, SRAMs included, a 7 mm2 die holds only about
       0.93 mm2 of cells, and tying the state count to the lane count made a
       16-lane chip a 16-state observer.
     - high
     - The observer always has 32 states, and fewer lanes run more passes
       (N = 32 or 16). Utilization is taken over the core left after SRAMs
       and halos. The lane count is the largest that fits 7 mm2, which the
       first synthesis showed to be 16.
     - synthesis at 32 and at 16 lanes; floorplan script (6.68 mm2 at
       16 lanes); floorplan check; workload at 16 lanes
   * - 2
     - The reference input pad rises in 0.13 ns and falls in 0.68 ns at the
       slow corner, so the low phase of ``ref_a`` is 3.30 ns before the
       switch, under the required 3.4 ns, and worse for slower board edges.
     - high
     - A conditioning stage after each reference pad delays the rising edge.
       The board's edges are limited to 0.8 ns (20% to 80%) and the stage is
       sized for that at all three corners.
     - switch; timing sign-off slack including pulse width (whole sign-off
       run, see the runs records); gate-level switch simulation with delays
       at the slow, typical and fast corners (``make switch-sim``, shortest
       low phase 3.459 ns, see ``runs/signoff-third.rst``)
   * - 3
     - With the core on ``ref_b`` and the receive clock still at 65 MHz, a
       frame arrives every 115.6 core cycles against 124 busy cycles, so the
       latency climbs from 106 to 165 cycles before the buffer overflows, and
       stays high after the rates match again.
     - high
     - A frame whose first word has waited more than 16 core cycles is
       dropped whole and counted in ``AGED``. The four write slots are always
       kept.
     - mismatch, switch
   * - 4
     - A core soft reset held for 4 us with frames flowing either leaves a
       stale frame to be used afterwards, or leaves the Gray pointers in
       disagreement so that overwritten entries are read as frames.
     - high
     - The elastic buffer is reset as one unit by every reset, asserted in
       both domains (for a soft reset the rx side follows the core side) and
       released by a handshake. The deframer then waits for
       a low strobe.
     - resets_midtraffic, resets_minimum
   * - 5
     - Gating the clock of idle lanes also froze their result chain stages,
       so in the drive phase x'[18..31] never left lanes 18 to 31 and the
       drive used stale state.
     - medium
     - Only the multiplier, accumulator and coefficient registers of an idle
       lane are gated. Rounding and the chain stage keep running.
     - workload at 16 lanes against the reference model; mutants (the
       general draw, which includes lane registers)
   * - 6
     - Every output pad's maximum capacitance is under 2.7 pF at the slow
       corner, so the 10 pF transmit load fails the electrical check, and the
       transmit margin rested on delays read off the tables by hand.
     - high
     - The pads' outside pins are listed under the sign-off's macro pin
       limits, because 10 pF lies inside their tables. ``tx_clk`` uses the
       same pad cell as the data, and the transmit group sits on one clock
       branch within 100 ps. The setup margin is derived (about 0.8 ns in
       mode A).
     - timing sign-off and electrical check in func_a and func_b, slow and
       fast corners (whole sign-off run)
   * - 7
     - The timer pairs data launched with a rising ``tx_clk`` edge against
       that same edge and reports about -1.5 to -2 ns of hold slack.
     - medium
     - A one-cycle multicycle hold from the core clock to the transmit
       ports, with a written reason and a testbench assertion that the
       transmit registers load only in the tx phase.
     - transmit-phase assertion in every bench run; timing sign-off (whole
       sign-off run)
   * - 8
     - Twenty outputs switching into 10 pF and a core supply pair on the
       east edge leave room for one I/O supply pair, for up to 0.5 A.
     - medium
     - The east edge has no core supply and at least two I/O pairs. The kit
       gives no rule for outputs per supply pair, so that count is not
       checked by any run.
     - floorplan check of pad sides; outputs per supply pair unchecked
   * - 9
     - In shift mode ``ref_a`` and ``ref_b`` were undefined, so the clock
       switch's synchronizers were unconstrained endpoints.
     - medium
     - Both references are defined in shift mode, clocking the switch only.
     - timing sign-off in shift (whole sign-off run; constrained and slack)
   * - 10
     - With the core at 130 MHz and the receive clock at 58.7 MHz, the last
       measurement word is readable about 44 cycles after the first, close
       to the first use of y in update cycle 50.
     - low
     - The first measurement operand waits until the frame's trailer is
       readable.
     - mismatch with the receive clock at 58.7 MHz and the core at 130 MHz;
       mode_b; frame_errors
   * - 11
     - The horizon index advanced once per committed update, so every lost,
       failed or aged frame shifted the setpoint table one entry late for
       good.
     - high
     - The index follows the frame sequence numbers from the deframer, and
       the gap is counted in ``LOST``.
     - table_index, frame_errors
   * - 12
     - With one reference not running at power-up, the switch's registers
       could start with that side enabled. Nothing could clear that enable,
       so the selected side never started and the core had no clock.
     - high
     - While ``rst_n`` is low, the synchronizer and enable of the unselected
       side are cleared asynchronously, so the selected reference alone
       starts the clock.
     - powerup (RTL). The gate-level switch simulation starts with both
       references running, so a stopped reference at power-up is not
       simulated at gate level.
   * - 13
     - A deframer soft reset during an update could let the update read
       measurement entries of the reset buffer, sending wrong drives, or
       could release the buffer under a waiting sequencer and stall it.
     - high
     - An update that has not read its last measurement is abandoned with no
       commit and no drive frame. The buffer's core side releases only when
       the sequencer is idle.
     - resets_midtraffic; deframer_reset (a reset in each cycle of an
       update). Its first run found ``ABANDONED`` counting updates that the
       buffer reset cuts (60 after 75 resets); the engine now counts failed
       frame checks only, and the run passes.
   * - 14
     - The ring header leaves the chip before the data words arrive, so an
       error flag for each word cannot be carried in it.
     - medium
     - The header's error bit covers op 3 and the base address only. Later
       words at refused addresses are skipped without a flag, and the
       Interface document requires a master to keep each frame within one
       row of the address map.
     - ring_traffic (op 3, and a capture read before done); a refused
       later word is not exercised
   * - 15
     - A single delay cell in the conditioning stage was planned to keep the
       low phase of ``ref_a`` at 3.4 ns for board edges up to 0.8 ns (20% to
       80%). On the routed netlist with delays it left 3.32 ns at the core
       root at the typical corner and 3.36 ns at the fast one, because the
       cells behind the pad shorten the low phase too.
     - high
     - A second, shorter delay cell (``sg13g2_dlygate4sd1_1``) follows the
       first. The edge rate stays specified as at most 0.8 ns. The longer
       lag costs insertion delay, which misses 3.5 ns at the slow corner in
       func_a and func_b and is listed as open.
     - gate-level switch simulation at the slow, typical and fast corners
       (``make switch-sim`` in the whole sign-off run of ``runs/signoff-third.rst``: 3.626, 3.473 and 3.459 ns); clock report
   * - 16
     - Timing-driven placement removed the conditioning stages' delay cells
       as buffers, so the routed core clock showed a low phase of 2.84 ns.
     - high
     - The conditioning, switch and clock multiplexer cells are kept as
       instantiated from the floorplan on, and the floorplan script fails
       if it finds fewer of them than the RTL places.
     - gate-level switch simulation; floorplan log
   * - 17
     - After stitching, each scan output carried its chain's last register
       in the functional modes, and three chains end on registers without a
       reset, so ``scan_out`` was unknown after reset although the Interface
       document states it is 0 outside test mode.
     - medium
     - Each scan output is gated by ``test_mode`` when the chains are
       stitched.
     - four-state reset check on the routed netlist (``make reset-x``);
       scan flush through the gates
   * - 18
     - With the inverting conditioning stage the core clock's active edge
       follows the reference pad's falling transition, whose delay grows with
       the board's edge. At the slow corner the pad falls in 0.73 ns for a fast
       edge and in 1.16 ns for the 0.8 ns edge (20% to 80%) that the
       specification allows, and rises in about 0.17 ns for either. On the
       layout built with the entry of commit 8c4e1b0 the slow-corner insertion
       with 5% OCV is 3.18 ns in func_a for a fast edge and 3.64 ns for the 0.8
       ns edge (func_b 3.17 and 3.63 ns). A timer run set up as the clock
       report is, with the constraints' board driver and the port nets left
       unextracted, gives 3.29 ns, so the report would show the limit met. The
       budget in the Clock section still gives the pad's rising edge 0.9 ns.
     - high
     - The clock report now assigns the 0.8 ns edge (1.07 ns from 10% to 90%)
       at the reference pads, as the switch simulation's delays do, and the
       path table of the Clock section gives the pad's falling delay. The
       scan multiplexer at the root is built of two NAND levels, about 60 ps
       faster than the multiplexer cell. The board's edge limit stays at
       0.8 ns. Whether the limit is met at that edge is stated in the runs
       records and, if it is not, in the pending list.
     - timer runs of the latest core sink on that layout with pad edges of
       0.12, 0.4, 0.75, 0.85 and 1.07 ns (10% to 90%); clock report
       (``make clock-report``)
   * - 19
     - For a fast board edge the short phase at the root is the low phase,
       which the chain shortens and the cells behind the stage shorten further.
       With delays on the routed layout and a pad edge of 0.12 ns the switch
       testbench measured a shortest low phase of 3.446 ns at the slow corner,
       46 ps above the limit with nominal delays and no OCV (3.826 ns for the
       0.8 ns edge). The switch simulation writes its delays for the 0.8 ns
       edge alone, so this worst case is never run, and the statement in the
       Reference conditioning section that the inverted stage leaves more
       margin than the earlier one holds for slow edges only.
     - medium
     - The switch simulation runs every corner at both edge limits (the
       fastest as ``slow-sharp``, ``typ-sharp`` and ``fast-sharp``). The lag
       is centred between them by a chain of ``sg13g2_dlygate4sd3_1`` and
       ``sg13g2_buf_1`` (about 0.79 ns at the slow corner).
     - switch testbench on the layout built with the entry of commit 8c4e1b0,
       all three corners with pad edges of 0.12 and 1.07 ns; ``make
       switch-sim`` on the layouts since
   * - 20
     - With the arc from the delayed input disabled, the timer takes the
       conditioned clock's falling edge from the direct input, early by the
       chain's lag (about 0.9 ns at the slow corner). Its high phase is
       therefore short by the lag and its low phase long by the same amount,
       and the low phase is the short one for fast board edges. The switch's
       enable registers, clocked on that edge, are timed early too, which makes
       their setup pessimistic and their hold optimistic by the lag. The
       written reason names only the shorter high phase and cites a simulation
       that runs the 0.8 ns edge alone, and the inversion of ``core_clk`` in
       func_a and func_b carries no reason.
     - low
     - No check is missed, because the library's pulse-width limits stay
       under 0.9 ns, the enable registers' hold keeps more than 3 ns once the
       lag is taken off (4.6 ns in the timer at the slow corner), and the 3.4
       ns root phase is judged by simulation (row 19). The reasons in the
       constraints and the Reference conditioning section now state both
       effects and the edges simulated, and the core clock definitions say
       that the clock is inverted because the conditioning stage inverts.
       Without ``-invert`` the timer finds no path from ``ref_a`` to the root
       and drops the source latency.
     - timer runs on a reduced netlist of the pads, conditioning stages,
       switch, multiplexer and a few core and transmit registers with the kit's
       Liberty, with and without the disabled arc
   * - 21
     - A ``ref_sel`` change that is reversed before the switch has settled can
       enable both sides, because each request is gated by the other side's
       enable, which it sees two synchronizer stages late. Of ``ref_sel``
       pulses from 4 to 58 ns, those of 19.3, 22.7 and 24.4 ns left both
       enables high at once, and the root showed low phases down to 1.25 ns
       (0.8 ns edge) and 0.83 ns (fast edge) at the slow corner. The request
       logic is that of the earlier switch, and neither the Interface document
       nor the Clock switch section says how long a new value must be held.
     - medium
     - Open in the logic. The Interface document, the Clock switch section
       and the integration notes require ``ref_sel`` to hold each new value
       for at least 60 ns (three periods of each reference and margin), ask
       the board to debounce a mechanical switch, and say that a shorter
       pulse can cut a phase of the core clock. A request that cannot reverse
       before its handshake completes would remove the case in the logic; the
       request logic is unchanged.
     - entry testbench of the review, ``ref_sel`` pulse sweep on the routed
       layout at the slow corner, both edges
   * - 22
     - The buffer that the layout places ahead of the transmit registers' clock
       pins and its output net were both named ``transmit_clock_branch``. The
       simulator warns about the shared name when it reads the routed netlist,
       and the switch simulation's checker, which fails on every log line it
       cannot parse, failed all 15 delayed runs on the layout built with the
       entry of commit 8c4e1b0 although each of them passed.
     - medium
     - The net is now named ``transmit_clock``, a change made for the
       sign-off's extraction.
     - switch simulation's checker on the review's logs; ``make switch-sim``
       on the renamed layout
   * - 23
     - Review of the redesigned clock entry: the inverting conditioning stage,
       the gate and merge built of two-input NAND gates, the disabled arc, the
       inverted ``core_clk`` and the Reference conditioning and Clock switch
       sections. Worked through: ``ref_sel`` changes from ``ref_a`` to
       ``ref_b`` and back arriving in every phase of both references, power-up
       with the unselected reference static low and static high for each strap,
       both straps running steadily, shift, the constraints of all three modes
       with the transmit clocks and crossing bounds, the clear under reset and
       the static level it leaves at the gates.
     - record
     - Findings are rows 18 to 22. Otherwise the entry behaved as specified. In
       240 changes for each corner and edge, whose timing was stepped by 0.073
       ns across both references' phases, no root phase was shorter than the
       selected reference's own, every enable changed while its conditioned
       clock was low at its gate, and the shortest pulse at a gate output was
       3.51 ns. At power-up the selected reference alone started the clock in
       every run. A static low pad leaves its conditioned clock static high and
       a static high pad leaves it low, and the cleared enable holds either off
       at its gate, which rests high. In shift the root followed ``scan_clk``
       with no extra edge while the switch went on switching. Toggling the
       strap under reset cut root pulses down to 0.30 ns, which the Clock
       switch section accepts. The inversion of ``core_clk`` is needed and
       correct in func_a and func_b, ``tx_div`` and ``tx_clk`` keep their
       relation to it (setup one core period, hold moved back by one), the
       crossing bounds do not depend on it, and no mode times a clock gating
       check on the switch's gates.
     - the switch testbench (switch and four power-up runs) and an entry
       testbench written for the review and not committed, on the layout built
       with the entry of commit 8c4e1b0, with delays at three corners for pad
       edges of 0.12 and 1.07 ns; the switch testbench on the RTL; timer runs
       on that layout and on a reduced netlist. Not run: ``make switch-sim``,
       the clock report and the sign-off. Not covered: OCV in simulation, edges
       between the two limits, duty-cycle error of the references, jitter from
       the slow falling edge, metastability, which the simulator does not
       model, the SRAM enables during the pulses under reset, and changes of
       ``test_mode`` with the clocks running.
