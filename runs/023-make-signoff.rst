Run 023: one make signoff from a clean checkout
================================================

``make signoff`` ran as one command, in one folder, on a clean checkout of commit 11f8eaf with an
empty build folder (``git clone`` of the project into /var/cache/vmac-run023, then ``make
signoff``). It built the slice from RTL to GDS and its hand-off views, ran sign-off on the slice
with ``--record``, built the top from synthesis to GDS on those views, ran sign-off on the top
with ``--record``, and then the project's own checks. It started at 04:50 and the top's sign-off
ended at 08:57 (4 h 7 min); the own checks followed. The design inputs of commit 11f8eaf are those
of commit aa58aec (its tree stage) and 20ac5cf (the rest of the flow). Every timing figure rests on
the typical-only SRAM views and is an estimate, as do power and drop.

The slice
---------

Synthesis to route on 4 threads: global placement 1 min 27 s, the tree 1 min 44 s, global route
4 min 21 s, detailed route 43 min (peak 10.6 GB). Its routed database has the same SHA-1 as runs
020 and 022 (5_2_route.odb ``dc8dcab6``). Sign-off:

.. code-block:: text

   figures: bench_fir_utilization_pct=95.47 synth_cells=23444 die_area_um2=10750 core_area_um2=10306
     cell_area_um2=4082.7 wire_length_um=1.5465e+05 power_mw=59.476 period_ns=0.909
     setup_slack_ns=0.067529 hold_slack_ns=0.008031 timed_endpoints=16840 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS vmac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` and ``record`` are not applicable in a checkout outside the project's folder (there is
no lock to compare with, and ``--record`` writes the figures instead of comparing them).

The top's stages
----------------

Synthesis 35 s, floorplan 42 s, global placement 6 min 9 s, resizing 2 min 34 s, detailed
placement 1 min 32 s, the tree 7 min 18 s (36 wide leaves split; 5,684 and 9,980 hold buffers in
the two repair calls). The tree database has the same SHA-1 as the one that commit aa58aec gave on
run 022's placement (4_1_cts.odb ``3c54f901``): ``u_exp/lsc[32]`` has a leaf buffer of its own.
Global route 27 min 48 s: 0 overflow after 12 extra rounds, 109 buffers for slew, 7 hold buffers.
Detailed routing on 12 threads 1 h 21 min (peak 26.4 GB): 17,448 violations after the first
pass, then 2,928, 2,094, 105, 12, 3, 1, 1 and 0.

The routed ECO (7 minutes): the first pass balanced the taps in three swaps (largest spread over
SS and FF from 23.6 to 15.1 ps; it stopped there, see below), swapped one late leaf buffer and 10
cells to a faster flavour for setup and 260 cells to a slower one for hold; the second pass
swapped 3 cells; the judging session passed (``[INFO FLW-0968] The ECO's database meets hold and
setup at every corner.``). The final stage took 6 minutes.

The top's sign-off
------------------

43 minutes on 8 jobs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        30 of 30 items passed, 229 s
   PASS  power        4 of 4 items passed, 319 s
           note: each vmac_slice counts with the 59.48 mW of its own run
   PASS  lvs          7 of 7 items passed, 485 s
   FAIL  ir           0 of 2 items passed, 566 s
           fail drop/VDD: 4.9117 % (at most 2), 34.4 mV at u_slice_7 (383.048, 56.97)
           fail drop/VSS: 4.1094 % (at most 2), 28.8 mV at u_slice_0 (56.264, 257.846)
   FAIL  clocks       16 of 17 items passed, 651 s
           fail pending/*: nothing fails under the pending row vmac:clocks: remove the row
   PASS  drc          3 of 3 items passed, 2128 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_fir_utilization_pct=95.47 synth_cells=42192 die_area_um2=1.3872e+05
     core_area_um2=1.3354e+05 cell_area_um2=10327 wire_length_um=1.2004e+06 power_mw=484.35
     period_ns=0.909 setup_slack_ns=0.005095 hold_slack_ns=0.004286 timed_endpoints=58746
     exceptions=9 excepted_endpoints=296 max_delays_ns=12.909
   SIGNOFF FAIL vmac (not signed off): 26 passed; failed: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The other groups passed. Figures from its report:

- Setup +5.1 ps at SS (``u_store/read_ptr[2]`` to ``u_store/st_data[3]``); hold +21.4 ps at SS,
  +13.5 ps at TT and +4.3 ps at FF (``ld_data[174]`` to ``u_load/port_data[174]``); shift setup
  +528.8 ps at SS.
- Electrical: worst data slew 302.8 ps at SS and 291.0 ps at FF (limit 320 ps).
- Clocks: every clock pin under the limit at TT, worst 41.1 ps
  (``u_permute/g_select[2].select_q[80]``); ``u_exp/lsc[32]``, 66.0 ps in run 022, is no longer
  over. Port-register skew 31.1 ps at SS (limit 45.5 ps), clock skew 78.0 ps. The group failed
  only on the stale pending row ``vmac:clocks``, which commit 800236b removes.
- Power on the FIR workload at TT: 484.4 mW for the unit, 8.55 mW of it in the spine's own cells
  and 475.8 mW in the eight slices, each counted with its own run's 59.48 mW.
- ``levels`` passes: the slice's run of the same GDS is in the same folder.

The drop, and a correction to run 022
-------------------------------------

Run 022 read 0.49% and 0.48% and took that for a mended command. It was not: that run's folder
held no run of the slice, and its power report gave the unit 8.63 mW, the spine alone, so the
slices drew no current in its drop analysis. With the slice's run in the folder, this run's
analysis carries 484 mW (``Total power : 4.84e-01 W`` in ir/VDD.log) and reads 4.91% and 4.11%,
the figures of runs 016, 018, 019 and 020. Its ir/VDD.voltage.csv holds one row for each slice, on M1 at a
single point in the slice's middle (``u_slice_7,VDD,M1,383.0480,56.9700,0.665618``), which is
where the whole slice's current enters the grid; every spine cell has a row of its own. The
command's fault stands as before, and commit 800236b puts the row ``vmac:ir`` back in
signoff/pending with a reason that starts with 'tool:'. The project's own drop check, which
spreads each slice's current over the via stacks that land on its supply pins, stands in:
``make ir-top`` reads 1.13% on VDD (7.89 mV) and 1.26% on VSS (8.80 mV), under 2%.

The project's own checks
------------------------

- ``make targets-slice``: TARGETS PASS (utilization 57.6%, SLVT 0.5%, hold buffers 6.75%, 3
  chains of 1,338 flops).
- ``make targets-top``: TARGETS PASS (channels 5.13 to 5.18 um, SLVT 1,879 of 309,877 cells 0.6%,
  hold buffers 9.10% of the standard-cell area, chains at most 1,593 flops).
- ``make ir-top``: IR TOP PASS, VDD 1.13%, VSS 1.26%.
- ``make flat-timing``: FLAT TIMING FAIL on one line, the tap spread at FF. The H-tree layer
  check passes: 21 of 21 tree nets keep to M6 and M7 beyond pin access (the root net has 116.69
  um on M6 and 1.47 um of pin access). Setup +5.1 ps at SS, hold +19.0 ps at SS and +1.5 ps at
  FF; no boundary hold endpoint failing (worst +27.6 ps at FF); insertion delay 573.4 ps and skew
  84.0 ps at SS over 44,849 register clock pins. Tap spread 14.9 ps at SS and 16.3 ps at FF
  against 15 ps:

  .. code-block:: text

     tap u_slice_0/clk              198.4 ps
     tap u_slice_1/clk              200.8 ps
     tap u_slice_2/clk              192.9 ps
     tap u_slice_3/clk              192.3 ps
     tap u_slice_4/clk              198.4 ps
     tap u_slice_5/clk              201.0 ps
     tap u_slice_6/clk              194.7 ps
     tap u_slice_7/clk              192.1 ps
     tap clock_spine_0/Y            191.2 ps
     tap clock_spine_1/Y            193.5 ps
     tap clock_spine_2/Y            184.6 ps
     tap clock_spine_3/Y            184.8 ps
     FAIL  tap arrival spread 16.3 ps over 12 taps (at most 15)

- ``make scan-shift-slice`` and ``make scan-shift-top``: PASS (3 chains in the slice; 33 at the
  top, the longest 1,593 flops).
- ``make reset-x``: PASS.

``make signoff`` ended with ``make: *** [Makefile:56: signoff] Error 1`` after 4 h 38 min
(16,703 s), since the top's sign-off and flat timing failed.

The top's hand-off views
------------------------

After ``make signoff``, ``make views views-check NUM_CORES=2`` in the same folder wrote the top's
views from this run's final database (GDS, LEF, Liberty, SPEF and the latency at SS, TT and FF,
the netlist with the slice's beside it, and the port SDC of each mode and corner) and read them
back: ``ABSTRACT VIEWS PASS`` (1,293 ports in the abstract and in each Liberty view), ``NETLIST
VIEWS PASS`` and ``PORT TIMING PASS`` at each corner, ``VIEWS CHECK PASS at slow fast typical``.
At SS the Liberty view's input setup and hold slacks agree with the routed netlist's within
0.01 ps, and its latest clock-to-output arcs read 4.1 to 28.4 ps later, within the check's 30 ps
for the port load that the model counts twice. The earliest clock to output is not judged: the
model's reads 13.4 to 50.4 ps later than the routed netlist's (``NOTE`` line), since a Liberty arc
holds one delay, so a receiver's hold against the view reads optimistic by that much, as the
integration notes say (run 015 read the same).

Why the tap spread failed
-------------------------

The routed taps spread 23.6 ps at SS and 20.0 ps at FF before the balance (run 022: 10.7 ps).
The balance (flow/vmac/eco_taps.tcl) takes the one threshold-voltage swap that lowers the
largest spread over the corners most, and stops when none lowers it by more than 0.2 ps. After
three swaps the two earliest taps at FF were the spine taps of columns 2 and 3, both 7 ps before
their columns' slice taps and within 0.2 ps of each other: slowing either one alone leaves the
other at the low end, so no single swap lowered the spread, and the balance stopped at 15.1 ps
(flat timing, which reads the spread about 1.3 ps wider, 16.3 ps).

The release runs
----------------

Commit 800236b takes the pending list and the recorded figures from this run: it removes the
row ``vmac:clocks``, puts ``vmac:ir`` back with a reason that starts with 'tool:', and commits
runs/signoff.csv as this run's ``--record`` wrote it. At that commit, in the project's folder with
build/ a link to this run's build folder, ``signoff run --release`` ran at each level on this
run's results (``--out`` build/signoff/vmac_slice_release and build/signoff/vmac_release):

.. code-block:: text

   SIGNOFF PASS vmac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 776 s
           fail drop/VDD: 4.9117 % (at most 2), 34.4 mV at u_slice_7 (383.048, 56.97) [open: tool: ...]
           fail drop/VSS: 4.1094 % (at most 2), 28.8 mV at u_slice_0 (56.264, 257.846) [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 983 s
   PASS  drc          3 of 3 items passed, 2812 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL vmac (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars fail an open item, so the top's tool row fails its release run. The slice's
release run passes with lock and record. Release 1.0 is tagged ``v1.0`` on the commit that
records these runs; its design inputs are those of commit 11f8eaf, on which ``make signoff`` ran.
The slice's release run first ran at commit 11f8eaf at 06:06, once the slice's sign-off in
``make signoff`` had ended and while the top's flow went on, into the same build folder under its
own ``--out`` (``SIGNOFF PASS vmac_slice: 29 passed``); it ran again at commit 800236b with the
same verdict. The top's ``levels`` check, in ``make signoff``'s sign-off and in the release run,
read that release run of the same GDS (build/signoff/vmac_slice_release/report.json) rather than
``make signoff``'s own slice run, which passed as well.

What this run decides
---------------------

- ``make signoff`` runs as one command from a clean checkout in about 4 h 40 min, and its
  slice reaches SIGNOFF PASS.
- The tree-stage split of commit bddfcd7 closes the clock-pin slew at the top: every pin is under
  60 ps at TT.
- The H-tree layer check passes on this route.
- Sign-off's drop at the top still joins each slice's current at one node; run 022's pass was
  a folder without the slice's run. The tool row ``vmac:ir`` is back.
- The tap balance misses by 1.3 ps at FF where two taps tie at the early end.
