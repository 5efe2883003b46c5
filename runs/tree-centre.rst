Clock tree at the die centre
============================

Runs 12 to 15 rebuilt the clock tree against the specification's insertion
delay (3.5 ns from the pad through both multiplexers), core skew (0.6 ns)
and transmit group spread (0.1 ns). The figures come from the project's own
clock report (``make -f flow/flow.mk clock-report``) on the routed layout,
at the slow corner with 5% OCV, counted from the reference pad's input pin.
Run 11's figures are the sign-off command's mean latency and skew, which
count from the port.

Cause
-----

Run 11's tree was 24 levels deep below the scan multiplexer. The flow gave
the builder a buffer distance of 100 um, which it raised to its minimum of
151 um and then filled the trunks with repeaters. Left to time the data
paths, the builder also clocked the SRAMs up to 0.8 ns ahead of the
registers. The switch and multiplexer sat 230 um off the centre.

Measuring the fixed tree showed that timing-driven placement had removed
the conditioning stages' delay cells as buffers, so the switch simulation
found a low phase of 2.84 ns at the core root. Once the cells were kept,
their rising lag of about 0.85 ns at the slow corner came on top of the
insertion delay. The transmit registers stood beside their own pads along
1.5 mm of the east edge and took clock from branches 0.14 ns apart.

Fixes
-----

- The builder chooses its own buffer distance and spends no skew on timing
  (run 12).
- The conditioning, switch and multiplexer cells are kept as instantiated,
  the chain gets a second, shorter delay cell (run 13), and all of them are
  moved to the die centre before the tree is built (run 14).
- Leaves aim at 150 ps of slew at the slow corner instead of 84 ps (run 14).
- The transmit registers, the divider and the tx_clk buffer form one
  placement region at the middle of the east edge (run 15).

=== ====================================== ========== ========== ========= =========
run change                                 insertion  insertion  core skew tx spread
                                           func_a     func_b
=== ====================================== ========== ========== ========= =========
11  as signed off before (mean, from port) 4.83       n/a        0.87      n/a
12  tree options, root at centre           2.709      2.772      0.198     0.061
13  delay cells kept, second cell added    4.149      4.086      0.307     0.138
14  conditioning at centre, 150 ps leaves  3.723      3.918      0.277     0.146
15  transmit region                        3.655      3.858      0.353     0.070
=== ====================================== ========== ========== ========= =========

Run 12 had no delay cells in its conditioning stages, so its insertion is
not comparable and its root phases failed. The gate-level switch simulation
on run 15 measured shortest root phases of 3.626, 3.474 and 3.460 ns (low)
at the slow, typical and fast corners, and every drive frame matched.

Open
----

Insertion stays over 3.5 ns in func_a and func_b at the slow corner after
three attempts, and is listed in ``signoff/pending``. Pad and conditioning
take about 1.5 ns there against the plan's 0.7 ns. The delay cells scale with
the corner more than the pad's distortion does, so a lag that gives 3.4 ns
phases at the typical and fast corners is about 0.85 ns at the slow one. The
tree from the centre takes about 1.55 ns. Insertion is met at the typical
and fast corners and in shift mode at every corner. The path through
``ref_b`` is 0.2 ns longer than through ``ref_a``, from the tree builder's
buffers on its pad wire and a second load on the multiplexer output.
