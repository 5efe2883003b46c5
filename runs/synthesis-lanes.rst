Synthesis and the lane count
============================

The first full synthesis (run 1) mapped the chip at 32 lanes at the slow
corner, with registers kept one to one for the equivalence and RTL checks::

    standard cells 84154
    standard cell area 1267713.1 um2
    84232 cells, 11667 of them registers

The MAC array alone was about 0.85 mm2. Scan adds about 15 um2 to each
register (0.18 mm2 here) and the tree and repair another 15 to 20%, so the
placed standard cells would come to about 1.65 mm2. A 7 mm2 die leaves a core
of at most about 1,965 um square inside a 340 um pad ring, and after the SRAMs
and their halos (1.78 mm2) holds at most about 1.37 mm2 of cells at 66%
utilization. The plan's fallback of 16 lanes was taken; the observer keeps its
32 states and the update interval doubles to 252 core cycles.

At 16 lanes (run 2) synthesis gave 55,621 standard cells and 874,829 um2, and
the floorplan script sized the core at 1,848 um and the die at 2,585 um
(6.68 mm2, set by the pad count). The specification's goal of 128 update
cycles belongs to 32 lanes and stays open in signoff/pending.

=============== ========= =========
figure          32 lanes  16 lanes
=============== ========= =========
cells           84,154    55,621
registers       11,667    8,910
area (um2)      1,267,713 874,829
=============== ========= =========
