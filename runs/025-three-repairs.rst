Run 025: both levels laid out again with hold rule 9, the banks' check derate and scan_en timed
===============================================================================================

Three repairs went into one new layout of both levels:

- Hold rule 9 of the sequencer (commit a208dca): a PERM with ``last`` waits while a MAC
  micro-operation with ``newblk`` issued in the two cycles before it has not written. Without it
  the MAC's clear of the block minimum landed after the PERM's final writes and wiped them from
  E. The bench's block-exponent sequences (the end of ``test=permute`` since commit 157348f) fail
  on the RTL before that commit and pass on it.
- The slice's constraints derate the banks' setup and hold checks by 10% (``-cell_check``), in
  both modes, as the top's do (commit 5a19cd8).
- The shift mode leaves ``scan_en`` free at both levels, so that it is timed to every scan flop
  and clock gate (commits 5a19cd8 for the slice and f34b744 for the top; flat timing checks it
  since f34b744 and aaa278e).

The steps are those of ``make signoff``, at its thread counts, in three places that share one
build folder (/var/cache/vmac-run025/build), which started empty:

- The slice, from a clean clone of commit 5a19cd8: the route stage on 4 threads, the routed ECO,
  the final stage and the hand-off views (11:39 to 12:44). The slice's inputs (RTL, flow,
  constraints) are the same in commit 157348f.
- The top, from a clean clone of commit f34b744, pulled to aaa278e before synthesis: synthesis to global route on 8 threads (12:44
  to 13:32), the route stage on 12 threads (13:49 to 15:27), the routed ECO and the final stage
  (to 15:48). The clone was pulled to 157348f at 12:56, during placement; that pull changed
  bench cases, documents and design descriptions, and no input of the flow.
- Sign-off with ``--record`` at both levels and the project's own checks from the project's
  folder, so that the lock is compared: the slice at commit 157348f, the top at e090632.

A route stage started from the project's folder at 13:23 found its RTL file newer than the
clone's synthesis (the file had been copied back in place after the bench's check against the
older sequencer) and ran synthesis to detailed placement again on 12 threads. Every database it
wrote up to detailed placement has the SHA-1 of the 8-thread run's (``3_5_place_dp`` ``130ce915``),
and it was stopped in the tree stage before that stage wrote its database. The tree and
global-route databases of the 8-thread run were dated again so that make took them as current,
and the route started in the clone from that global route (``5_1_grt`` ``5b3b38df``). The slice's sign-off ran three times: in the clone at commit aaa278e it failed the design check
(13 bench runs, at most 12), which moved the block-exponent sequences into ``test=permute``
(commit 157348f); a second start in the clone was stopped, since a run outside the project's
folder has no lock to compare; the third, below, is the one recorded.

Every timing figure rests on the typical-only SRAM views and is an estimate, as do power and
drop.

The slice
---------

Synthesis to route on 4 threads took 60 minutes (detailed route 46 min, peak 10.1 GB); the routed
database is new (5_2_route.odb ``9963c964``; runs 020 to 023 had ``dc8dcab6``), since the flow's
repair now reads the banks' check derate. Before the routed ECO, hold read -10.6 ps at FF; the
ECO swapped 198 cells to slower flavours in three rounds, and stopped in the fourth with 6
endpoints under its 8 ps margin and no cell left to swap. Sign-off (12 minutes on 4 jobs):

.. code-block:: text

   figures: bench_fir_utilization_pct=95.47 synth_cells=23444 die_area_um2=10750 core_area_um2=10306
     cell_area_um2=4103 wire_length_um=1.5432e+05 power_mw=59.539 period_ns=0.909
     setup_slack_ns=0.06606 hold_slack_ns=0.000896 timed_endpoints=20879 exceptions=1
     excepted_endpoints=0
   SIGNOFF PASS vmac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is met with +0.9 ps at FF, at a bank's input (``uop_q[47]`` to
``g_vector_bank[0].u_bank/u_ram``), where the banks' hold check now carries 10%; run 012's slice
read +8.0 ps without that derate. Setup is +66.1 ps at SS. The timed endpoints rose from 16,840
to 20,879, since the shift mode now times ``scan_en`` to the scan flops and clock gates. The
drop reads 0.76% on VDD and 0.82% on VSS (limit 1%). ``make targets-slice``: utilization
57.8%, SLVT 0.6% (172 of 29,827 cells), hold buffers 7.26% of the cell area, three chains of
1,338 flops; ``make scan-shift-slice`` passes.

The top's stages
----------------

Synthesis to detailed placement on 8 threads in 14 minutes (global placement 6 min 35 s), the
tree 7 min 6 s, global route 25 min 48 s with 0 overflow (8 buffers for setup, 11 hold
buffers). Detailed routing on 12 threads 1 h 37 min
(peak 27.7 GB): 24,778 violations after the first pass, then 3,882, 2,684, 71, 11, 8, 8 and 0.

The routed ECO: the first pass balanced the taps in 11 rounds (largest spread over SS and FF
from 21.7 to 9.5 ps), swapped 3 late leaf buffers, 9 cells for setup (-32.3 ps to +13.6 ps at
SS in its own session), 2 drivers for slew and 211 cells for hold; the second pass swapped 2
leaf buffers and 3 cells for hold; the judging session passed (``[INFO FLW-0968] The ECO's
database meets hold and setup at every corner.``, setup +8.2 ps at SS and hold +7.0 ps at FF as
the ECO reads them through the slice's views). The final stage took 6 minutes.

Flat timing
-----------

``make flat-timing``: ``FLAT TIMING PASS in every mode and corner``, and ``H-TREE LAYERS PASS``
(21 of 21 tree nets on M6 and M7 beyond pin access).

.. code-block:: text

   Flat timing of vmac, mode func, corner slow
   PASS  setup WNS 13.6 ps, TNS 0.0 ps
   PASS  hold WNS 19.3 ps, TNS 0.0 ps
   PASS  boundary hold worst 55.6 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 6.3 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 573.7 ps at 44851 register clock pins (at most 600)
   PASS  clock clk skew 84.2 ps, arrivals 489.5 to 573.7 ps (at most 100)
   Flat timing of vmac, mode func, corner fast
   PASS  setup WNS 191.4 ps, TNS 0.0 ps
   PASS  hold WNS 0.9 ps, TNS 0.0 ps
   PASS  boundary hold worst 22.8 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 10.7 ps over 12 taps (at most 15)
   Flat timing of vmac, mode shift, corner slow
   PASS  setup WNS 5802.3 ps, TNS 0.0 ps
   PASS  scan_en setup worst 5802.3 ps over 45252 endpoints, 32312 of them in slices
   PASS  scan_en hold worst 72.4 ps over 45252 endpoints, 32312 of them in slices
   Flat timing of vmac, mode shift, corner fast
   PASS  scan_en setup worst 6363.2 ps over 45252 endpoints, 32312 of them in slices
   PASS  scan_en hold worst 44.8 ps over 45252 endpoints, 32312 of them in slices

The worst flat hold at FF, +0.9 ps, is the slice's own bank-input path, the same figure as the
slice's sign-off. The shift mode's setup is now set by ``scan_en`` (the functional crossings'
bound is one core period, 10 ns, in that mode), and its hold at FF equals the functional mode's,
since the shift mode now times the functional paths too.

The top's sign-off
------------------

The first start, at commit 157348f, failed ``crossings`` in the shift mode (``unlisted/shift``:
``rst_n`` and ``hresetn`` to their synchronizers' first stages): with ``scan_en`` free, the
synchronizers' functional inputs are traced in that mode too. It was stopped; commit e090632
lists the two reset crossings for the shift mode, and the second start ran in 44 minutes on 8
jobs:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 127 s
   PASS  slack        30 of 30 items passed, 207 s
   PASS  power        4 of 4 items passed, 457 s
   OPEN  ir           0 of 2 items passed, 765 s
           fail drop/VDD: 4.917 % (at most 2), 34.4 mV at u_slice_7 (383.048, 56.97) [open: tool: ...]
           fail drop/VSS: 4.1139 % (at most 2), 28.8 mV at u_slice_0 (56.264, 257.846) [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 980 s
   PASS  constrained  19 of 19 items passed, 981 s
   PASS  sdc          21 of 21 items passed, 982 s
   PASS  mutants      2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_fir_utilization_pct=95.47 synth_cells=42217 die_area_um2=1.3872e+05
     core_area_um2=1.3354e+05 cell_area_um2=10344 wire_length_um=1.2107e+06 power_mw=485.11
     period_ns=0.909 setup_slack_ns=0.007401 hold_slack_ns=0.006975 timed_endpoints=71692
     exceptions=9 excepted_endpoints=26176 max_delays_ns=12.909
   SIGNOFF OPEN vmac (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.4 ps at SS (``ld_valid`` to ``u_load/ld_ready``), hold +20.3 ps at SS and +7.0 ps at FF,
data slew at most 312.7 ps at SS, clock-pin slew 50.3 ps at TT (0 of 12,830 pins over), port
skew 19.5 ps at SS. The drop stays open on the tool row ``vmac:ir``, as in run 023. Power on the
FIR workload at TT: 485.1 mW, of which the spine 8.79 mW. Coverage 99.6% of lines and branches;
mutants 96.7% and 100%, with ``u_permute.stage_valid[2]`` stuck at 1 surviving as before.

The project's own checks
------------------------

- ``make targets-top``: channels 5.13 to 5.18 um, SLVT 0.6% (1,974 of 312,286 cells), hold
  buffers 9.46% of the cell area (limit 10%); ``TARGETS PASS``. ``make targets-slice`` passes.
- ``make ir-top``: 1.13% on VDD and 1.26% on VSS; ``IR TOP PASS on VDD VSS``.
- ``make scan-shift-top``: all 33 chains shift clean, longest 1,593 flops (22 minutes beside the
  sign-off). ``make scan-shift-slice`` and ``make reset-x`` pass.
- ``make views views-check NUM_CORES=4`` on the final database: ``ABSTRACT VIEWS PASS`` (1,293
  ports), ``NETLIST VIEWS PASS`` and ``PORT TIMING PASS`` at each corner, ``VIEWS CHECK PASS at
  slow fast typical``. At SS the Liberty view's latest clock-to-output arcs read 4.2 to 27.6 ps
  later than the routed netlist's; the earliest read 12.9 to 49.9 ps later (``NOTE``, not judged).
- ``make flat-timing``: above.

What is thin
------------

- The slice's hold at FF, +0.9 ps, at a bank input; its routed ECO, which only swaps threshold
  voltages, found no cell left to slow. The same path is the worst hold of flat timing.
- Hold buffers take 9.46% of the cell area (limit 10%; run 023: 9.10%).
- Insertion delay at SS is 26.3 ps under its limit, skew 15.8 ps.
