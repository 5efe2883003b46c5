Hold repair on the routed design
================================

Hold repair after the tree and after global routing works on estimated wires
and, in the flow, on func_a alone. On the routed design of run 8 shift mode
missed hold by 3.9 ns on scan data pins between tree branches, and a
repair in shift alone (1,371 buffers) pushed func_a setup to -4.07 ns on the
scan inputs and -3.97 ns on the receive data, which the functional modes
bound at one core period.

The ECO stage (``flow/eco.tcl``, ``make -f flow/flow.mk eco``) now times
func_a, func_b and shift at the slow and fast corners in one session on the
extracted wires, repairs hold against all six at once, then legalizes and
reroutes the touched nets. The last shift misses (run 10 on the working tree)
were the six chain heads fed straight from scan_in: the tester's zero input
delay against a 6.2 ns tree in shift needs about 4 ns of delay, which the
functional bound of one core period on scan_in did not leave. scan_in reaches
only those scan data pins, so its functional bound became the scan clock's
period.

============ ============ ============ ============= =============
mode         setup before setup after  hold before   hold after
============ ============ ============ ============= =============
func_a       +0.433       +0.213       +0.248        +0.320
func_b       +1.234       +1.014       +0.248        +0.320
shift        +2.377       +2.540       -3.934        +0.320
============ ============ ============ ============= =============

Slow corner, commit 7f58f96 (run 10 in the table). The stage inserted 2,006
hold buffers and resized 123 cells; the router ended with 0 violations and
one antenna diode. Fast-corner hold after the repair was about +0.13 ns in
every mode in the stage's own report (an estimate on the slow corner's
wires). The routed netlist was proved equal to the RTL, and the scan flush
shifted all six chains (1,521 to 1,522 flops), on this database.
