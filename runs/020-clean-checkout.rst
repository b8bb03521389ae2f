Run 020: make signoff from a clean checkout
===========================================

``make signoff`` ran as one command in a fresh clone of commit 1706f52 with no build folder, on
a machine whose build cache was empty, with the Makefile's thread counts (the slice's flow on 4
threads, the top on 8 to global route and 12 for detailed routing and the physical ECO, sign-off
on 8). It is the first routed run of the tree script of commit c4852a9, which moves the two
middle H-tree buffers 4 um along their branches. Every timing figure rests on the typical-only
SRAM views and is an estimate, as do power and drop.

The slice
---------

Synthesis to GDS took 60 minutes (detailed routing 43 minutes on 4 threads), the views 1 minute
and sign-off 7 minutes: ``SIGNOFF PASS vmac_slice: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. ``lock`` is not applicable in a clone outside the
project's folder; ``signoff lock`` in the project's folder printed ``LOCK PASS``. The figures are
run 012's: setup +67.5 ps at SS, hold +8.0 ps at FF, 23,444 synthesized cells, 10,750 um2,
154,650 um of wire, 59.48 mW, and runs/signoff.csv was unchanged.

The top's stages
----------------

Synthesis of the top took 1 minute, the floorplan 1 minute, placement 12 minutes (2,108 and
then 510 slew violations found in global placement, 6,955 buffers; 158 more and 201 buffers in
the resizing step), the tree 8 minutes (15,681 hold buffers, most of them on the scan paths) and
global route 41 minutes: 0 overflow after 12 extra rounds, 136 slew violations and 117 buffers,
and the hold repair, which found 2,074 endpoints under its 8 ps margin, ended with 12 hold
buffers and -8.5 ps (10 endpoints) by its own estimate. Detailed routing on 12 threads took
1 h 59 min (peak 26.0 GB): 25,024, 3,613, 2,352, 75, 13, 13 and 0 violations after its passes.

The H-tree's layer check (``scripts/htree_layers.tcl``) on the routed database, before any ECO:
``21 of 21 H-tree nets keep to M6 and M7 beyond pin access``, ``H-TREE LAYERS PASS``. Of
1,047.97 um of tree wire, 1,033.50 um lie on M6 and M7 and 14.47 um within the 0.6 um of pin
access; ``clock_east_out``, which failed by 0.58 um in run 019, has 1.06 um of pin access and
nothing beyond it. The middle buffers' move of commit c4852a9 removed the fault.

The routed ECO's first pass (swaps in a session of its own) balanced the taps (one late leaf,
``clkbuf_4_5__f_u_load/out_clk_column_2`` at 591.6 ps, swapped to SLVT), swapped 13 cells for
setup (from -1.3 ps to +7.4 ps at SS) and 244 for hold, and read hold +25.2 ps at SS and +4.1 ps
at FF. The second pass, in a fresh session, read setup +15.8 ps at SS and swapped one more cell
for hold; its own session then read setup -1123.6 ps at SS and -889.0 ps at FF, and it stopped
with ``[ERROR FLW-0962] The ECO leaves a hold or setup miss at slow``. It had written its
database first, so the run went on, but the error fails ``make signoff``. This is the in-session
setup figure after hold swaps that runs 016 and 018 had already found wrong; the second pass
was meant to judge afresh, but it swaps too. Commit 05a709b makes both swapping passes warn
only and adds a third session, ``ECO_JUDGE=1``, that reads the database and judges without
swapping. The judging session, run outside the recipe on the second pass's database
with this run's parasitics, read ``Before the ECO, slow: hold 25.2 ps, setup 15.8 ps`` and
``fast: hold 4.1 ps, setup 185.1 ps`` and ended with ``[INFO FLW-0968] The ECO's database meets
hold and setup at every corner``. On the same database with 30 ps more setup uncertainty on
``clk`` (tests/cases/eco_judge_tight.sdc as ``ECO_SDC``) it read setup -14.2 ps at SS and
stopped with ``[ERROR FLW-0967] The ECO's database misses hold or setup at slow``.

The physical ECO (``vmac-eco-physical``) then read the database afresh: 3 data drivers enlarged
and 1 repeater for data slew (worst 309.3 ps at SS), 25 repeaters on 12 ports (``scan_out[25]``
at 748.2 ps, ``scan_out[24]`` at 644.7 ps and ten more over 300 ps at SS), 4 clock leaves split
(both ``u_ahb`` shadow leaves among them) and no repeater into the slices: 46 cells changed and
6,419 nets to route, 6,345 of them beside a changed cell. Its detailed route left 13,246
violations after the first pass (21 minutes on 12 threads, peak 27.9 GB).

The router stopped after its second pass (1,509 violations, 41 minutes) with ``[ERROR DRT-1231]
Pin u_ahb/u_regs/g_entry\[0\].entry_bits\[42\]$_DFF_P_/D does not have access point``, and
the ECO's retry loop destroyed that net's wire and ran the route again (``FLW-0994``). The
second attempt started over at 14,663 violations after its first pass and then read 2,927,
2,556 and 1,433 after the next three (19, 22, 11 and 8 minutes), where run 019's ECO route had
gone from 1,419 to 10 in one pass, and then stayed at 1,416 for two passes. The stage ended
after 3 h 47 min with ``[ERROR FLW-0992] The ECO's detailed route leaves 1416 violations``,
after it had written its database over 5_route.odb (see the correction below). Of the 1,416, 921 are metal spacing, 174 end-of-line keep-out and
153 shorts, 792 of them on M2 and 276 on M1, almost all in the spine strip between x = 120 and
320 um and y = 120 and 200 um, where the ECO had routed 6,345 nets again beside its 46 changed
cells. The retry had run the router's passes again from the first, on a layout whose first
attempt had already left 1,509 violations. Why the first attempt met DRT-1231 at a register of
``u_ahb/u_regs`` was not read further.

``make signoff`` then ran the routed ECO on the database without the physical ECO. Its second
pass stopped again with ``FLW-0962`` on the in-session figure, and since the recipe names
``vmac-eco vmac-final`` in one make call, the final stage did not run either. Sign-off found no
final database and failed every group that reads it, and the own checks on the final database
(targets-top, flat-timing, ir-top) stopped on the missing file. The run was stopped there, 6 h
27 min after its start, during ``make scan-shift-slice``.

Sign-off of the top without the physical ECO
--------------------------------------------

To read the top as far as it got, the database of the routed ECO was taken outside the recipe through the final stage (``make vmac-final NUM_CORES=12``) and
judged by the ECO's judging session, and sign-off ran on it without ``--record``. That database
holds the physical ECO's cells and its unfinished route (correction below). The final
stage took 9 minutes. The judging session read hold +25.0 ps and setup +16.3 ps at SS, hold
+4.6 ps and setup +184.9 ps at FF, and passed (``FLW-0968``).

``signoff run signoff/vmac.toml -j 12 --out build/signoff/vmac`` in the project's folder (commit
14ae7b3, build folder of this run), 35 minutes: ``SIGNOFF FAIL vmac (not signed off): 28 passed; failed:
electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults``. Its figures: setup
+16.8 ps at SS, hold +4.6 ps at FF, 58,746 timed endpoints, 42,192 synthesized spine cells of
10,337 um2, 138,720 um2, 1,207,200 um of wire, 484.45 mW on the FIR workload at TT; the record
check passed all 16 figures against runs/signoff.csv (run 019's), which was not rewritten.

- Passing: lock, size, placement, bench (16 of 16, the new reset_core case among them), design,
  structure, grid, crossings, coverage, equiv, macros, parasitics, corners, slack (30 of 30,
  every mode and corner), gatesim, power, lvs, mutants, exceptions, clocks (16 of 16, clock-pin
  slew among them, with the ECO's split leaves), constrained, sdc, rtl, routing, levels, goals, record, and drc (288 of 1,440
  windows, 35 minutes).
- Failing: electrical, on one pin: ``slew/func/SS: 1 pins over; worst ahb_rdata[19] 0.3217 ns
  (at most 0.32)``, and the same in shift. The scan outputs pass, on the physical ECO's
  repeaters, which are in this database (correction below).
- Open: ir, the ``tool:`` row (4.91% on VDD at ``u_slice_7``, 4.11% on VSS at ``u_slice_0``,
  the same figures as runs 018 and 019, tried again with sign-off 1.6d).

Flat timing (``make flat-timing``) on this final database passes every line in both modes at SS
and FF, the H-tree layer check among them:

.. code-block:: text

   H-TREE LAYERS PASS
   Flat timing of vmac, mode func, corner slow
   PASS  setup WNS 22.6 ps, TNS 0.0 ps
   PASS  hold WNS 19.0 ps, TNS 0.0 ps
   PASS  boundary hold worst 52.1 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 12.0 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 578.7 ps at 44849 register clock pins (at most 600)
   PASS  clock clk skew 88.1 ps, arrivals 490.7 to 578.7 ps (at most 100)
   Flat timing of vmac, mode func, corner fast
   PASS  setup WNS 190.1 ps, TNS 0.0 ps
   PASS  hold WNS 4.0 ps, TNS 0.0 ps
   PASS  boundary hold worst 22.0 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 12.1 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 376.7 ps at 44849 register clock pins (at most 600)
   PASS  clock clk skew 62.1 ps, arrivals 314.7 to 376.7 ps (at most 100)

The shift mode passes too (setup +515.0 ps at SS, hold +4.0 ps at FF). ``make targets-top``:
TARGETS PASS, channels 5.13 to 5.18 um, SLVT 1,858 of 310,001 cells (0.6%), hold buffers 9.12% of
the standard-cell area (73,817 spine cells of 10,337.2 um2), every chain within 1,800 flops.
``make ir-top`` on this database and sign-off's power: IR TOP PASS, 1.13% on VDD (7.89 mV) and
1.26% on VSS (8.80 mV), at most 2%.

What this run decides
---------------------

- The slice builds from a clean checkout to SIGNOFF PASS with run 012's figures, and passes
  the release bars.
- The tree script's fix (commit c4852a9) closes the H-tree layer check: flat timing now passes
  every line, on run 020's final database.
- ``make signoff`` does not yet reach the end: the physical ECO's incremental route can stall
  after a DRT-1231 retry, and the routed ECO's second pass stopped on a false figure (fixed in
  commit 05a709b, not yet run inside the recipe). The physical ECO's failed route went on into
  the final database (correction below), so this run's top is not a clean layout.


The project's own checks
------------------------

Run beside the flow, in a clone of commit 748d1a6 on this run's build folder, with
``CHECKS_DIR`` moved aside: ``make reset-x`` (PASS, 10 s), ``make scan-shift-slice`` (PASS, all 3
chains, 70 s), ``make scan-shift-top`` on the placed top (PASS, all 33 chains: 24 of 1,338 flops
through the slices, 7 of 1,593, one of 1,586 and one of 91 on hclk, 21 minutes) and
``make targets-slice`` (TARGETS PASS: utilization 57.6%, SLVT 0.5%, hold buffers 6.75% of the
cell area, chains of 1,338 flops). The checks on the top's final database are in the section
above.

Release runs
------------

``signoff run signoff/vmac_slice.toml --release -j 4`` ran in a clone of commit 748d1a6 (commit
1706f52 and the bench case of a core reset with PERM rows in flight) on this run's slice
database: ``SIGNOFF PASS vmac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``, with the record check passing on all 15 figures and the bench passing all 15
items, the new reset_core case among them.

No release run of the top was made: the top does not pass its sign-off (electrical fails on
one pin, and the drop row is open), so the release bars could not pass, and the session's time
did not cover a second 25-minute run. No release was made, and there is no tag v1.0.

Correction
----------

The sections above say that the physical ECO wrote no database and that the top was signed off
without it. Both are wrong. eco_physical.tcl wrote 5_route.odb before it raised FLW-0992, so the
recipe's next ``vmac-eco`` and the final stage ran on the ECO's database: the final database
holds ``eco_port_1`` to ``eco_port_25``, the three enlarged drivers and the four split clock
leaves (read from 6_final.odb and sign-off's layout/final.odb with OpenROAD), and the route that
the router left with 1,416 violations. Sign-off's routing check read 0 violations and its drc
check passed on that database; a check_drc of one 20 by 20 um window of the violation area
(x 220 to 240 um, y 140 to 160 um) on sign-off's final.odb found 12 markers (8 end-of-line
keep-out, 2 metal spacing, 2 minimum width, one M2 spacing on a clock net inside the window and
others on its edge), where the router's report lists 97 in that window. Run 020's top is
therefore not a clean layout, and its sign-off figures, flat timing and drop figures belong to a
database with the ECO's port repeaters and split leaves and an unfinished route. In particular:

- "The scan outputs that needed the ECO's repeaters in run 019 pass here" and "clock-pin slew
  without the split leaves": the repeaters and the split leaves were in the database.
- "Without the physical ECO the top misses only one pin's slew": not shown. Read with
  OpenROAD on sign-off's SS parasitics of this database, the north output ports slew up to
  321.7 ps (ahb_rdata[19], BUFx2 port buffer at the spine's north edge, 110 um below its pin),
  288.8 ps (ahb_rdata[28], BUFx2) and 288.5 ps (ahb_rdata[4], a BUFx16f 80 um inside the spine),
  and the ECO's own extraction read the scan outputs at up to 748 ps before its repeaters.

Commit 8b390b6 makes the physical ECO write a failed route to 5_4_eco_physical_failed.odb and
leave 5_route.odb as it was, and drives each north output port from a BUFx8 at the spine's north
edge before placement's repair, so that the port wires no longer wait for the physical ECO.
