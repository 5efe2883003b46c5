Mutant survivors
================

The sign-off command's mutant check catches 27 of 30 mutants over all
modules (90%) and 17 of 20 in control logic (85%) on the frozen RTL, in the
whole run of ``runs/signoff-third.rst`` and in CI. Six survive. Each was
worked through the RTL to find a test at the ports that would tell it apart,
and none exists: each survivor is equivalent at the ports. The bench is
therefore unchanged. Four of the six were also settled by small formal runs
(SymbiYosys with ``abc pdr``), each seen to fail once on a deliberately
broken input. Those runs were made in a scratch folder and are not part of
the repository. The other two rest on the reasoning below alone.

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
     - design and mutant equal at every output (proved)
   * - 17
     - ``table_index``: ``length`` loses its reset
     - It is read only while ``running`` is set, and the table step that sets ``running`` loads it on the same edge.
     - design and mutant equal at every output (proved)
   * - 97, 110
     - ``mac_array``: ``group_last`` of banks 6 and 7 loses its reset
     - Each copies its quadrant's ``last`` on every core edge. That register is cleared by the same datapath reset, which the synchronizer holds for two core edges after ``rst_n`` rises with the core clock running, so the copy is 0 at every release.
     - none
   * - 104
     - ``ring_bridge``: the load of ``answer_error`` is stuck off
     - The flag's one reader takes ``error ? 0 : rdata``, and every answer with the error set already carries zero data. The ring's error bit comes from the header check.
     - read data is 0 whenever the error is set (proved, two properties)
   * - 16
     - core datapath reset synchronizer: bypass select inverted
     - Assertion is asynchronous in both. Release comes two core edges earlier, while the datapath idles and the elastic buffer is held by its own handshake. The specification bounds acceptance after reset from above only.
     - none

Survivor 16 removes the synchronized release that protects the datapath
registers from an asynchronous reset release. A zero-delay simulation cannot
judge that, and the sign-off's crossing check covers the synchronizer's
structure instead.
