Run 010: the top with a 97.20 um spine
======================================

The top was placed, taken through the clock tree and routed globally again with the spine strip widened from 86.40 to 97.20 um (flow of commit 9bbf959, with the spine height given on the command line before it was committed; RTL of commit 2af725c; slice views of run 006). The die is 440.64 x 314.82 um (0.139 mm2), channels 5.13 to 5.18 um. Placement, the tree and global routing ran on 6 threads, detailed routing on 14. Figures before detailed routing are the flow's own, with wires estimated from placement or global route, so they are estimates.

Placement and tree
------------------

The placed top (``make vmac-image``; the spine's logic packs toward the west pins and the centre, and the east quarter of the strip stays almost empty, as with 86.40 um):

.. image:: vmac_placed_97.png
   :width: 600

Detailed placement reached setup at SS of -0.9 ps (TNS -0.9 ps), against +2.0 ps with the 86.40 um strip (run 008). The tree step:

.. code-block:: text

   [INFO FLW-0731] H-tree built: root, 2 branches, 4 column nodes, 8 slice taps and 4 spine taps, 868 spine sinks moved.
   [INFO FLW-0733] Cloned spine clock gates 46 times, one copy for each further column of their registers.
   [INFO FLW-0736] Clock balance round 1: target 517.2 ps, groups 408.2 to 595.2 ps, 351 buffers added.
   [INFO FLW-0736] Clock balance round 3: target 517.2 ps, groups 505.3 to 595.2 ps, 0 buffers added.
   slow: spine registers mean 526.6 ps, 503.2 to 621.6 ps over 12737 pins; slice registers mean 517.2 ps
   fast: spine registers mean 328.4 ps, 311.5 to 379.0 ps over 12737 pins; slice registers mean 327.1 ps

One register group arrives at 595 ps on average, against at most 546 ps in run 008, and its latest pin at 621.6 ps, over the 600 ps insertion-delay limit in this estimate. After the tree, repair met hold at FF by +7.1 ps with 6,972 hold buffers (9,955 in run 008) and left setup at SS at -26.8 ps (TNS -48.6 ps).

Global route
------------

The stage (30 rounds, ``-allow_congestion``, no repair after it) ended clean after 11 rounds, in 19 minutes for the whole stage:

.. code-block:: text

   M2             1167222        369431           31.65%             0 /  0 /  0
   M4             1622820        651466           40.14%             0 /  0 /  0
   M6             1899076        353578           18.62%             0 /  0 /  0
   Total         10946335       2086375           19.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1329071 um

By column cut (``make vmac-cuts``), against 275, 125 and 1 at the centre cut with the 86.40 um strip:

.. code-block:: text

   cut 0|1 at 111.5 um: 2050 nets cross, guides per layer M2 745 M6 600 M4 974 M3 95 M1 149 M5 14 M7 3
   cut 1|2 at 220.3 um: 2937 nets cross, guides per layer M1 373 M2 1279 M3 357 M4 1606 M6 972 M5 134 M7 5
   cut 2|3 at 329.2 um: 1434 nets cross, guides per layer M4 679 M2 493 M1 73 M3 46 M6 391 M5 4
   congestion-5.rpt: cut 0|1 0 markers; cut 1|2 26 markers, overflow 37, x 203 to 228 um, y 94 to 138 um; cut 2|3 0 markers;
   congestion-10.rpt: cut 0|1 0 markers; cut 1|2 3 markers, overflow 3, x 228 to 228 um, y 126 to 163 um; cut 2|3 0 markers;
   congestion.rpt: none written; the stage's final report gives 0 overflows

With global-route wires, the stage's report gives setup at SS of -76.5 ps (TNS -1,435 ps) and hold at FF of -14.7 ps.

Scan
----

The spine's chains were stitched again by location (chains 24 to 30 of 1,593 flops, chain 31 of 1,586, chain 32 on hclk of 91). The top's scan shift simulation (``make scan-shift-top`` on this run's 5_1_grt.odb, with the routed slice of run 006) passed on all 33 chains in 1,634 s:

.. code-block:: text

   scan-shift: chain 0: 1338 flops, 1338 inversions, 511 of 511 bits back after 1338 cycles
   scan-shift: chain 24: 1593 flops, 1594 inversions, 256 of 256 bits back after 1593 cycles
   scan-shift: chain 31: 1586 flops, 1586 inversions, 263 of 263 bits back after 1586 cycles
   scan-shift: chain 32: 91 flops, 92 inversions, 1758 of 1758 bits back after 91 cycles
   scan-shift: PASS

Detailed route
--------------

On 14 threads, the router's first pass took 39 minutes and left 24,573 violations, against 31,695 after 73 minutes on 8 threads with the 86.40 um strip (run 009):

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:54:29, elapsed time = 00:38:40, memory = 19058.98 (MB), peak = 23211.27 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 24573 violations.

The later passes converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24573.
   [INFO DRT-0199]   Number of violations = 3642.
   [INFO DRT-0199]   Number of violations = 2637.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.

The six passes took 39, 65, 41, 21, 15 and 9 minutes. The seventh pass (21 minutes) ended with 0 violations, and the stage wrote its database 3 h 30 min after it started (elapsed 03:30:23, CPU 36:19:27, peak 26.7 GB on 14 threads). An earlier record of this run said that the stage had not finished: the database and the end of the stage's log were read only at the start of the next session. Figures of the routed database: 1,195,871 um of wire, 767,830 vias (all single-cut), 0 antenna violations in the router's own check. The stage's log and metrics file were lost when the stage was started again by mistake and stopped at once; the figures above were read from them before that. The routed slice had 7,615 violations after its first pass and 1,141 after its second (run 006).

Not yet run on this top in this record: the routed-database ECO, the final stage and GDS, sign-off, flat timing, the drop analysis. The late spine clock group was not identified: a script that walks the groups on the tree database outside the flow's stage stopped with ORD-2018 (a pin that is not an instance pin).

Routed-database ECO
-------------------

``make vmac-eco`` (margins 5 ps for setup and 8 ps for hold) read the routed and filled database with the routed wires' parasitics (extracted in a session of its own: 63,101 nets, 1,105,850 coupling capacitors) and the slice views of run 006, in the func mode:

.. code-block:: text

   Before the ECO, slow: hold -13.4 ps, setup -47.8 ps
   Before the ECO, fast: hold -14.6 ps, setup 154.4 ps
   [INFO FLW-0963] Setup round 1: 29 endpoints under the margin, 100 cells swapped to a faster flavour, 850 SLVT of 60977 cells.
   [INFO FLW-0963] Setup round 2: 3 endpoints under the margin, 12 cells swapped to a faster flavour, 859 SLVT of 60977 cells.
   [INFO FLW-0963] Setup round 3: 2 endpoints under the margin, 0 cells swapped to a faster flavour, 859 SLVT of 60977 cells.
   [INFO FLW-0961] Round 1: 942 endpoints under the margin, 78 cells swapped to a slower flavour.
   [INFO FLW-0961] Round 2: 920 endpoints under the margin, 0 cells swapped to a slower flavour.
   After the ECO, slow: hold 2.9 ps, setup -26.2 ps
   After the ECO, fast: hold -8.8 ps, setup 154.4 ps
   [ERROR FLW-0962] The ECO leaves a hold or setup miss at slow.

The swaps leave the routing as it was. The stage stops on the misses that remain (setup -26.2 ps at SS on 2 endpoints whose cells have no faster flavour left in reach, hold -8.8 ps at FF) after writing its database, so the final stage ran on the swapped database. Vt swaps alone do not close the top: the remaining setup paths and the hold endpoints need buffers or resizing, that is, a placement and routing ECO, which has not been written for the top.

