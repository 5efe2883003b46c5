Lanes spread by the placer
==========================

After the limiter fix, run 4 showed -3.20 ns on one lane's accumulator. The
path's nets carried 0.13 to 0.17 pF each (about a millimetre of wire) inside
a single lane::

    3    0.14    1.32    1.04    2.97 v .../bank[1].lane[1].u_lane/_2077_/Y (sg13g2_nand2b_1)
    1    0.13    2.05    2.18    5.14 ^ .../bank[1].lane[1].u_lane/_2091_/Y (sg13g2_o21ai_1)

Placement without timing weights had spread the lanes over the upper lane
band and the spine rather than under their banks. Three changes were tried:

============================================ ============ ==================
change                                       placement    after the tree
============================================ ============ ==================
none (run 4)                                 -3.20 ns     not run
lane regions under each bank (run 5)         -3.88 ns     not run
timing-driven, lanes kept as modules (run 6) -0.40 ns     +0.66 ns (run 8)
regions and timing-driven (run 9)            -2.00 ns     +0.45 ns
============================================ ============ ==================

The regions take their area away from the rest of the design, which pushed
the spine's operand multiplexer and the elastic buffer's read path apart.
Timing-driven placement with the lanes kept as modules in synthesis, so that
every lane cell carries its lane's name, was kept. One lane (bank 1, lane 1)
still reads -1.68 ns at placement in run 8; the repair after the tree clears
it (+0.66 ns). A placement of the lanes that follows the floorplan drawing
more closely remains open.
