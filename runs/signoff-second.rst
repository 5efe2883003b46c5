Whole sign-off on the repaired layout
=====================================

Run 11 in the table: the layout of commit 8019543 (hold repair on the routed
design, spine read select registered), signed off with the configuration of
commit ac3f18e by ``signoff run signoff/boarfish.toml --record``, with the
decks' extra rules left out (``[decks] extra_rules = false``). The verdict::

    SIGNOFF OPEN boarfish (not signed off): 26 passed; open: routing, drc, goals

Every other check passed: lock, design, size, placement, antenna, structure,
grid, crossings, equiv, bench, parasitics, electrical, corners, slack,
exceptions, constrained, clocks, sdc, macros, coverage, power, ir, gatesim,
lvs, mutants and rtl. The open ones stand in signoff/pending::

    OPEN  routing      fail top_layer: 64 nets above Metal5: ref_a on TopMetal2 at 1288.000 2480.000 um, ...
    OPEN  drc          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
    OPEN  goals        fail bench_update_cycles: 252 (at most 128)

``runs/signoff.csv`` holds the run's main figures, written by the sign-off
command's ``--record``. Figures from ``report.json``:

================================== ==========================
figure                             value
================================== ==========================
setup slack, slow, func_a          +0.233 ns
setup slack, slow, func_b          +1.034 ns
setup slack, slow, shift           +3.515 ns
hold slack, fast, every mode       +0.100 ns (shift), +0.133
hold slack, slow, every mode       +0.399 ns
clock latency (mean)               4.83 ns
clock skew                         0.87 ns
port skew                          0.256 ns
power, workload at 130 MHz         57.7 mW (clock 16.0)
static IR drop                     0.35% (4.2 mV)
lines, branches covered            97.7%, 95.1%
mutants caught                     90% and 85%
placed cells                       72,059
die area                           6,682,200 um2
================================== ==========================

The clock figures are the sign-off's own measures; the specification's
limits of 3.5 ns insertion and 0.6 ns skew are not among its checks, and
both are missed (see ``tree-first.rst``). The decks' extra rules, the seal
ring and density fill are not in this run.
