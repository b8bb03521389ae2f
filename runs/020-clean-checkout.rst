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
swapping. The judging session, run by hand on the second pass's database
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
gone from 1,419 to 10 in one pass. At 09:10, six hours and a quarter into the session, it was
still routing.

Where the run stood
-------------------

The session's time ran out before the physical ECO's route ended, so the routed ECO of the
recipe, the final stage, the top's sign-off and the own checks on the final database did not
run in this session; ``make signoff`` has again not run to its end. What this run decides:

- The slice builds from a clean checkout to SIGNOFF PASS with run 012's figures, and passes
  the release bars.
- The top builds from a clean checkout to a routed database with 0 router violations, on
  which the H-tree keeps to M6 and M7: the fault that failed flat timing in run 019 is gone.
- The routed ECO's second pass fails ``make signoff`` on a false figure; the recipe now judges
  in a session that swaps nothing (commit 05a709b), and that session passes on this run's
  ECO database and fails on a bad input.
- The physical ECO's incremental route met the DRT-1231 stop again, on another register beside
  a changed cell, and after the retry it converges far more slowly than in run 019 because the
  retry runs the router's passes again from the first. It is the longest stage of the top (about 1.5 to 2 hours), and
  with it ``make signoff`` takes more than the six hours of a session.


The project's own checks
------------------------

Run beside the flow, in a clone of commit 748d1a6 on this run's build folder, with
``CHECKS_DIR`` moved aside: ``make reset-x`` (PASS, 10 s), ``make scan-shift-slice`` (PASS, all 3
chains, 70 s), ``make scan-shift-top`` on the placed top (PASS, all 33 chains: 24 of 1,338 flops
through the slices, 7 of 1,593, one of 1,586 and one of 91 on hclk, 21 minutes) and
``make targets-slice`` (TARGETS PASS: utilization 57.6%, SLVT 0.5%, hold buffers 6.75% of the
cell area, chains of 1,338 flops). The checks on the top's final database (targets-top,
flat-timing, ir-top) had no database to read.

Release runs
------------

``signoff run signoff/vmac_slice.toml --release -j 4`` ran in a clone of commit 748d1a6 (commit
1706f52 and the bench case of a core reset with PERM rows in flight) on this run's slice
database: ``SIGNOFF PASS vmac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``, with the record check passing on all 15 figures and the bench passing all 15
items, the new reset_core case among them.

The top's release run had no final database to read, and no release was made: there is no
tag v1.0.
