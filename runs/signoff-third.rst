Whole sign-off with seal ring and fill
======================================

Run 16 in the table: ``make signoff SIGNOFF_ARGS=--record`` on commit
6cc6119, which rebuilt the layout from the synthesized netlist (tree at the
die centre, conditioning chain of two delay cells, transmit region, scan
outputs gated by test_mode, routed repair with 0.2 ns of hold margin), wrote
the GDS with the kit's seal ring and density fill, ran the whole sign-off
with the decks' extra rules left out (``[decks] extra_rules = false``) and
then the project's own checks. The verdict::

    SIGNOFF OPEN boarfish (not signed off): 27 passed; open: routing, goals;
    not applicable: frozen, rebuilt, levels, faults, record

The two open items stand in ``signoff/pending``::

    OPEN  routing      fail top_layer: 64 nets above Metal5: ref_a on TopMetal2 ...
    OPEN  goals        fail bench_update_cycles: 252 (at most 128)

DRC passed on the filled GDS. The sign-off command did not count 1,090
markers inside the kit's cells where a bond pad meets its I/O cell
(``Pad.fR_*``); the kit's deck run by hand also reports 12,624 off-grid
Metal1 pin markers, present before the fill as well, which the sign-off's
deck selection does not report. This record first placed them in the east
I/O cells; they lie in pin boxes of the kit's own output pad clamps and SRAM
bit-line drivers (``drc-extra.rst``). Main figures from
``report.json`` (``runs/signoff.csv`` holds those that ``--record`` keeps):

================================== ===================================
figure                             value
================================== ===================================
setup slack, slow corner           +0.131 func_a, +0.932 func_b, +3.519 shift (ns)
setup slack, typical and fast      +1.225 ns or more
hold slack, fast corner            +0.159 ns in every mode
hold slack, slow and typical       +0.435 and +0.296 ns
total negative slack               0 in every mode and corner
DRC, main rules                    0
LVS                                25 of 25 items
router and antenna violations      0 and 0
power, workload at 130 MHz         51.4 mW (clock 10.1, pads 10.7)
static IR drop                     0.32% (3.9 mV)
lines, branches covered            97.7%, 95.1%
mutants caught                     90% and 85% (control logic)
clock latency, mean (sign-off)     3.59 ns, from the port, worst mode
placed cells                       75,148 (1,177,137 um2)
synthesized cells                  56,072
die area                           6,682,225 um2
================================== ===================================

The own checks on the same layout, all run by ``make signoff``:

================================== ===================================
check                              result
================================== ===================================
floorplan report                   116 of 116, utilization 66.59%
clock report                       insertion open at the slow corner
                                   (3.657 func_a, 3.860 func_b); skew
                                   0.355 ns; transmit spread 0.070 ns
scan flush                         six chains, 1,519 to 1,524 cycles
four-state reset check             passes on the RTL and routed netlist
switch simulation                  shortest phases 3.626, 3.473, 3.459 ns
                                   (slow, typical, fast), 6 of 6 frames
================================== ===================================

Against run 11, setup at the slow corner fell from +0.233 to +0.131 ns and
hold at the fast corner rose from +0.100 to +0.159 ns; the hold repair added
5,923 buffers, so placed cells rose from 72,059 to 75,148. Power fell from
57.7 to 51.4 mW, most of it in the clock tree (16.0 to 10.1 mW). The
coupling of the Metal2 fill to the core's signal wires is not in the
extracted parasitics, and the extra rules were not run.
