Run 008: the top with an 86.40 um spine
=======================================

The top was placed and taken through the clock tree again with the spine strip widened from 72.36 to 86.40 um and 40% of M2 kept in reserve rather than half (commit 7cf94de, RTL of commit 2af725c), on the slice views of run 006. The die is 440.64 x 304.02 um. Figures are the flow's own, with wires estimated from placement or global route, so they are estimates.

Placement met setup at SS by +2.0 ps with TNS 0. The spine's logic packs toward the west pins and leaves the east quarter of the strip almost empty:

.. image:: vmac_placed_86.png
   :width: 600

At the column cuts (``make vmac-congestion``, five rounds of global routing on the placed top, before the tree):

.. code-block:: text

   cut 0|1 at 111.5 um: 2002 nets cross, guides per layer M2 710 M4 929 M6 621 M3 104 M5 12 M1 119 M7 3
   cut 1|2 at 220.3 um: 2869 nets cross, guides per layer M2 1287 M1 315 M3 362 M4 1441 M5 90 M6 999 M7 5
   cut 2|3 at 329.2 um: 1449 nets cross, guides per layer M4 683 M2 586 M3 96 M1 108 M6 449 M5 11

68 gcells overflowed (M2 13, M4 38, M6 17), all between 165 and 275 um, against 1,890 with the 72.36 um strip (run 003).

The tree step copied the spine's clock gates 55 times and the balance added 397 buffers:

.. code-block:: text

   [INFO FLW-0736] Clock balance round 1: target 515.1 ps, groups 383.5 to 546.3 ps, 380 buffers added.
   [INFO FLW-0736] Clock balance round 2: target 515.1 ps, groups 496.5 to 546.3 ps, 17 buffers added.
   slow: spine registers mean 522.9 ps, 497.9 to 554.1 ps over 12737 pins; slice registers mean 515.1 ps
   fast: spine registers mean 326.0 ps, 307.4 to 346.4 ps over 12737 pins; slice registers mean 325.7 ps

After the tree, repair met setup at SS by +3.1 ps (TNS 0) and hold at FF by +4.5 ps, with 9,955 hold buffers.

Global routing after the tree, in the flow's congestion rounds, left 275 overflows after 5 rounds, 125 after 10 and 49 after 15, against 3,858 after 5 with the 72.36 um strip (run 007).

The top's scan shift simulation (``make scan-shift-top`` on this run's 4_cts.odb, with the slice's routed database of run 006) passed on all 33 chains in 1,330 s:

.. code-block:: text

   scan-shift: chain 0: 1338 flops, 1338 inversions, 511 of 511 bits back after 1338 cycles
   scan-shift: chain 24: 1593 flops, 1594 inversions, 256 of 256 bits back after 1593 cycles
   scan-shift: chain 32: 91 flops, 92 inversions, 1758 of 1758 bits back after 91 cycles
   scan-shift: PASS

Global routing ended after its 30 rounds with one overflow left, on M2, and stopped the flow (GRT-0116) after 73 minutes:

.. code-block:: text

   M2             1065941        356435           33.44%             1 /  0 /  1
   Total         10213259       2148493           21.04%             1 /  0 /  1
   [INFO GRT-0014] Routed nets: 62944
   [ERROR GRT-0116] Global routing finished with congestion.

The database it wrote on failure holds the guides of all 62,987 nets. Detailed routing from it stops at once: the flow's stage because the global route did not finish, and the router itself, given the database directly, because the guides still overflow:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

Split by column cut (``make vmac-cuts`` on the failed database with its reports), every overflow of every fifth round lies at the centre cut, between 192 and 261 um in x:

.. code-block:: text

   congestion-5.rpt: cut 0|1 0 markers; cut 1|2 201 markers, overflow 275, x 192 to 261 um, y 93 to 192 um; cut 2|3 0 markers;
   congestion-15.rpt: cut 0|1 0 markers; cut 1|2 49 markers, overflow 49, x 207 to 228 um, y 109 to 184 um; cut 2|3 0 markers;
   congestion-30.rpt: cut 0|1 0 markers; cut 1|2 3 markers, overflow 3, x 207 to 228 um, y 148 to 154 um; cut 2|3 0 markers;
   congestion.rpt: cut 0|1 0 markers; cut 1|2 1 markers, overflow 1, x 207 to 207 um, y 153 to 153 um; cut 2|3 0 markers;

The top therefore ends this run at global route. Each of the last rounds took about three minutes; a strip or an M2 reserve that leaves the centre a little more room should let the router finish without overflow.
