Mutant survivors
================

The sign-off command's mutant check catches 27 of 30 mutants over all
modules (90%) and 17 of 20 in control logic (85%) on the frozen RTL, in the
whole run of ``runs/signoff-third.rst`` and in CI. Six survive. Each was
worked through the RTL to find a test at the ports that would tell it apart,
and none exists. Five are now proven equivalent at the ports of their unit by
the formal runs of ``make mutant-proofs`` (section Formal runs), under the
assumptions given there. Survivor 16 is not proven equivalent, and a formal
check of the reset synchronizers against the specification fails on it. The
bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 26 46 20

   * - survivor
     - mutant
     - why no port can see it
     - formal run
   * - 2
     - ``update_sequencer``: ``issue_class`` loses its reset
     - The register is reloaded on every core edge. Its only reader is the capture's measurement tap, gated by ``issue_valid``, which the same reset clears, so it is loaded before it is read.
     - ``update_engine`` equal at every port (proved)
   * - 17
     - ``table_index``: ``length`` loses its reset
     - It is read only while ``running`` is set, and the table step that sets ``running`` loads it on the same edge.
     - ``table_index`` equal at every port (proved)
   * - 97, 110
     - ``mac_array``: ``group_last`` of banks 6 and 7 loses its reset
     - Each copies its quadrant's ``last`` on every core edge. That register is cleared by the same datapath reset, which the synchronizer holds for two core edges after ``rst_n`` rises with the core clock running, so the copy is 0 at every release in the functional modes. In test mode the reset passes straight from the pin.
     - ``mac_array`` equal at every port for a reset held over a clock edge (proved)
   * - 104
     - ``ring_bridge``: the load of ``answer_error`` is stuck off
     - The flag's one reader takes ``error ? 0 : rdata``, and every answer with the error set already carries zero data. The ring's error bit comes from the header check.
     - proved in four parts
   * - 16
     - core datapath reset synchronizer: bypass select inverted
     - Assertion is asynchronous in both. Release comes two core edges earlier, while the datapath idles and the elastic buffer is held by its own handshake. The specification bounds acceptance after reset from above only.
     - not proven, the reset check fails on it

Survivor 16 removes the synchronized release that protects the datapath
registers from an asynchronous reset release. A zero-delay simulation cannot
judge that, and the sign-off's crossing check covers the synchronizer's
structure instead.

Formal runs
-----------

``make mutant-proofs`` runs the SymbiYosys jobs in ``tests/formal`` (SBY
0.68, Yosys 0.69 with its ABC) and writes each task to
``build/formal/JOB_TASK``. A job reads the committed RTL, copies the unit,
and applies the mutation to the copy with Yosys commands in the job file.
Each change has the function of the sign-off's mutant. A lost reset ties the
register's reset pin inactive, the stuck load condition of ``answer_error``
ties its next value to its own output, and the inverted bypass select swaps
the multiplexer's data inputs. The RTL files are not changed. Yosys ``miter -equiv`` then compares every output of the two
units at every step.

Every job also runs a broken input, and SymbiYosys's ``expect`` option makes
the job pass only when the proof passes and the broken input fails. A
time-out, an error or an undecided proof fails the job, and the target fails
if any job does.

The model is the same for every miter.

* Every register with an asynchronous reset powers up at its reset value, as
  with ``rst_n`` low at power-up. A register without a reset powers up at the
  same unknown value in both units. The register that lost its reset powers
  up free.
* A unit on one clock takes one rising edge a step. A reset acts at once and
  over the edge of its step, so a reset pulse between two edges is not
  modeled. ``ring_bridge`` and ``reset_control`` run each clock as a free
  input, so their edges and resets fall anywhere.
* The SRAM wrappers and the ``tx_clk`` buffer are cut at their pins. Their
  outputs are free inputs shared by both units, and their inputs are compared
  like ports. Each lane clock gate is modeled as the enable it implements,
  which is exact when a step is one clock edge.
* In ``update_engine`` an index past the end of a vector reads 0 in both
  units.
* The kit's Verilog cell models are built on primitive tables that Yosys
  cannot read. The jobs take the kit cells from the kit's Liberty files
  instead, by their path under ``$PDK_ROOT``. The reset bypass multiplexer
  uses its Liberty function, the clock gate becomes an enable and the buffer
  is cut.

``tests/formal/miter_model.py`` makes the clock gate and power-up changes in
the Yosys netlist. Every proof is unbounded. ABC proves signal
correspondence by induction (20 steps for ``table_index``) and then runs PDR
on what is left.

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 28

   * - survivor
     - job, task
     - proved
     - assumptions beyond the model
   * - 17
     - ``table_index_length``, ``equal``
     - ``table_index`` ports equal
     - none
   * - 2
     - ``update_engine_issue_class``, ``equal``
     - ``update_engine`` ports equal
     - none
   * - 97, 110
     - ``mac_array_group_last``, ``equal``
     - ``mac_array`` ports equal
     - ``rst_n`` is held over one clock edge at power-up
   * - 104
     - ``register_file_answer``, ``holds``
     - an answer with ``cfg_error`` set carries zero ``cfg_rdata``
     - both resets low at power-up
   * - 104
     - ``ring_bridge_answer``, ``holds``
     - an answer with ``answer_error`` set carries zero ``answer_rdata``
     - the core answers as ``register_file_answer`` proves
   * - 104
     - ``ring_answer_error``, ``bridge``
     - ``ring_bridge`` ports equal except ``answer_error``, which stays at its reset value 0 in the mutant
     - none
   * - 104
     - ``ring_answer_error``, ``node``
     - ``ring_node`` ports equal when it reads the original's error flag or the mutant's, which stays low
     - the answer data is zero whenever the original's flag is set, as ``ring_bridge_answer`` proves
   * - 16
     - ``reset_control_release``, ``holds``
     - every reset output follows the specification's synchronizer rule
     - ``rst_n`` low at power-up

``update_engine`` is the unit for survivor 2 because ``issue_class`` is an
output of ``update_sequencer``, and it differs there from a reset's
assertion until the next clock edge. The only reader reads it together with
``issue_valid``. For survivor 104 the controller connects the bridge's
answer only to ``ring_node``, and ``cfg_rdata`` and ``cfg_error`` of the
bridge come straight from ``register_file``, so the four parts make the
controller's ports equal.

The last run, on the working tree of ba0d8f6, took 5 min 26 s of wall time
at four parallel tasks, and every task ended as expected. Times are per
task.

.. list-table::
   :header-rows: 1
   :widths: 26 14 42 18

   * - job
     - proof
     - broken input
     - broken input fails
   * - ``table_index_length``
     - pass, 1 s
     - ``have_previous`` loses its reset
     - step 1, 4 s
   * - ``update_engine_issue_class``
     - pass, 267 s
     - ``gain_set`` loses its reset
     - step 4, 285 s
   * - ``mac_array_group_last``
     - pass, 23 s
     - ``config_rdata`` loses its reset
     - step 0, 23 s
   * - ``mac_array_group_last``
     -
     - survivors 97 and 110 with no clock edge in the power-up reset
     - step 17, 25 s
   * - ``register_file_answer``
     - pass, 1 s
     - ``cfg_error`` set on every clock edge
     - step 4, 2 s
   * - ``ring_bridge_answer``
     - pass, 0 s
     - ``core_error`` set on every core edge
     - step 15, 0 s
   * - ``ring_answer_error``
     - pass, 0 s and 2 s
     - ``answer_valid`` set on every ring edge, and ``ring_node`` reading answers that may carry data with the error set
     - step 1, 0 s, and step 64, 5 s
   * - ``reset_control_release``
     - pass, 0 s
     - survivor 16
     - step 1, 0 s

The trace of the task without a clock edge in the power-up reset shows what
survivors 97 and 110 do when a reset ends before any edge, which the reset
pins allow only in test mode. The power-up value of ``group_last`` reaches
the lanes' ``last`` flags, the chain loads the stale accumulator of lane 14,
and ``result_value`` differs at step 17 while ``result_valid`` stays low.
The limiter, the operand spine and the capture take ``result_value`` only with
``result_valid``, but that was read in the RTL and not proven. Survivors 2 and
17 are likewise not proven for a reset pulse between two edges.

Survivor 16 changes ``rst_core_datapath_n``, which reaches ``update_engine``,
``ring_node`` and ``ring_bridge``, so the smallest unit that could be
equivalent is the controller, with its five clocks, the clock switch and the
buffer handshake. Its equivalence also depends on the clock ratio. The ring
node and the bridge see the datapath release through two-stage
synchronizers, so with a ring clock faster than the core clock the mutant
would take a core access one ring cycle earlier. Under the interface's clocks
the two releases fall within one ring period, and no ring frame can reach
the core in it. This rests on reading the RTL and was not run. A controller
miter with bounded clock ratios, about 9,000 registers in each unit by the
synthesis figures, was not attempted. The reset check does fail on the
mutant, so ``make mutant-proofs`` catches it, while the sign-off's bench
still does not.

Release 1.4
-----------

Release 1.4's sources change the reset control unit and the table index,
so the sign-off draws some mutants afresh. In the whole run with
``--record`` on release 1.4's clean checkout the bench
catches 28 of 30 (93.3%) and 18 of 20 in control logic (90%), with four
survivors. Three are survivors of the table above: ``issue_class`` without
its reset (drawn as 3), ``group_last`` of bank 6 without its reset (97) and
the stuck load of ``answer_error`` (105). Survivor 16 is no longer drawn.

The fourth, 20, is new: ``buffer_rx_settled`` in the reset control unit
loses its reset. The register copies ``buffer_rx_cleared`` on every
``rx_clk`` edge, and the rx reset holds that register at 1, so the copy is
1 after the first ``rx_clk`` edge of a reset. The reset sequence of the
integration notes runs ``rx_clk`` through the 2 us of ``rst_n``, which
gives about 130 such edges, and the bench does the same. A difference can
then show only when ``rx_clk`` starts after the release, which the
sequence does not allow. This rests on reading the RTL, and no formal run
was written for it.
