Run 009: detailed routing of the top with the 86.40 um spine
============================================================

The top of run 008 (86.40 um spine, tree database of commit 7cf94de, RTL of commit 2af725c, slice views of run 006) was taken on from global route (flow of commit f3c4ad0). Figures are the flow's own.

Global route
------------

Two attempts to finish the global route were made first:

- The stage again, with up to 50 rounds against congestion and ``-allow_congestion``: the overflow after every fifth round was the same as in run 008 (275, 125, 49, 19, 9, 3), and rounds 31 to 34 took about five minutes each without ending. It was stopped after round 34, 110 minutes in.
- The router's other engine (``global_route -use_cugr``, on a copy): 11,659 wire overflows in 84 s, after which the stage's repair stopped on its guides (RSZ-0074, no tree from the global routes for a net).

The guides of run 008's failed stage, written out and read back unflagged by ``flow/vmac/grt_guides.tcl`` (``make vmac-grt-guides``), gave the detailed router the same global route with its one overflow:

.. code-block:: text

   [INFO FLW-0771] Guides: 781663 read, 781663 of them flagged as congested; 781663 written back, 0 flagged.

The stage's repair after global routing was not run.

Detailed route
--------------

On 8 threads, the router's first pass took 73 minutes and left 31,695 violations; the second pass was at 16,836 after 60% of its area and 53 minutes, when the run was stopped for run 010:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31695.
   [INFO DRT-0267] cpu time = 09:12:06, elapsed time = 01:12:36, memory = 18923.75 (MB), peak = 21491.52 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 16836 violations.

The routed slice had 7,615 violations after its first pass and 1,141 after its second, 13 and 15 minutes (run 006). The slowest tenth of the top's first pass (60 to 70%) took 16 minutes; where the violations lay on the die was not read, since the router writes its report only every fifth pass.
