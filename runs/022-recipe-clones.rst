Run 022: make signoff's steps from clean clones, without the physical ECO
=========================================================================

Both levels were built with the steps of ``make signoff`` at commit 20ac5cf, at its thread
counts, in two clean clones of that commit that ran side by side:

- the slice: ``route``, ``slice-eco slice-final slice-views`` and ``signoff run
  signoff/vmac_slice.toml -j 8 --record``, from its RTL (4 threads), and then
  ``make targets-slice scan-shift-slice reset-x``;
- the top: ``grt`` (8 threads), ``route`` (12 threads), ``vmac-eco vmac-final`` and ``signoff run
  signoff/vmac.toml -j 8 --record``, on the slice's build folder of runs 020 and 021, and then
  ``make targets-top scan-shift-top flat-timing ir-top vmac-image-routed``.

``make signoff`` itself, one command in one folder, did not run. The top's clone took the slice
of run 020 (copied with run 021's folder) instead of the slice built beside it. The two slices
are the same: the slice's routed database has the same SHA-1 in both (5_2_route.odb
``dc8dcab6``, 5_3_fillcell.odb ``c2ef32f9``), and its hand-off views are identical (LEF, Liberty
at each corner and the netlist byte for byte; the SPEF apart from its date line; the GDS record
for record once the BGNLIB and BGNSTR dates are set aside). Every timing figure rests on the
typical-only SRAM views and is an estimate, as do power and drop.

What changed since run 021
--------------------------

Commit 20ac5cf:

- The tree stage's split of wide clock leaves (flow/vmac/clock_leaves.tcl) measures a leaf's
  span with its buffer. In run 021 the two ``u_ahb`` shadow leaves whose registers read 57.4 and
  72.0 ps at TT had 11 and 12 registers over 35 and 37 um, under the 40 um limit, but their
  buffer stood 9 um beyond the group's edge (46 um with it). The stage now split 36 leaves where
  run 021's split 31 (``FLW-0738``), both shadow leaves among them.
- ``make signoff`` leaves the physical ECO out. The top goes from the routed ECO's swaps to the
  final stage.

The slice
---------

Routed, ECO, final stage and views in 57 minutes (on 4 threads, beside the top); sign-off in
9 minutes:

.. code-block:: text

   figures: bench_fir_utilization_pct=95.47 synth_cells=23444 die_area_um2=10750 core_area_um2=10306
     cell_area_um2=4082.7 wire_length_um=1.5465e+05 power_mw=59.476 period_ns=0.909
     setup_slack_ns=0.067529 hold_slack_ns=0.008031 timed_endpoints=16840 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS vmac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder. ``make targets-slice``
(hold buffers 6.75% of the standard-cell area, 3 chains of 1,338 flops), ``make
scan-shift-slice`` (3 chains, 256 of 256 bits back on each) and ``make reset-x`` passed.

The top's stages
----------------

Synthesis 34 s, floorplan 47 s, global placement 6 min 3 s, resizing 2 min 23 s, detailed
placement 2 min 11 s, the tree 7 min 7 s (5,694 and 9,979 hold buffers in the two repair calls),
global route 24 min: 0 overflow after 11 extra rounds, 115 slew violations and 140 buffers, 3
hold buffers, worst setup slack +8.0 ps by its own estimate. Detailed routing on 12 threads took
1 h 53 min (peak 28.1 GB; the slice's run and its sign-off shared the cores for the first part):
25,199, 4,097, 2,448, 65, 26, 15 and 0 violations after its passes.

The routed ECO: the first pass balanced the taps (largest spread 10.7 to 7.0 ps), swapped one
late leaf buffer (582.6 ps at SS) and 7 cells to a faster flavour for setup, and 285 and then 8
cells to a slower one for hold, and then read misses at both corners of its own session, which only warn
(``FLW-0966``). The second pass swapped nothing. The judging session passed: ``[INFO FLW-0968]
The ECO's database meets hold and setup at every corner.`` The final stage took 7 minutes.

The top's sign-off
------------------

44 minutes on 8 jobs, in the clone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        30 of 30 items passed, 204 s
   PASS  ir           2 of 2 items passed, 719 s
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 432 points of power.sources
           note: nothing fails under the pending row vmac:ir in signoff 1.6d: remove the row if its fault is mended
   OPEN  clocks       14 of 16 items passed, 768 s
           fail slew/func/TT: 65.973 ps (at most 60), u_exp/lsc[32]$_DFF_P_/CLK; 1 of 12828 pins over [open: ...]
           fail slew/shift/TT: 65.973 ps (at most 60), u_exp/lsc[32]$_DFF_P_/CLK; 1 of 12828 pins over [open: ...]
   FAIL  levels       0 of 1 items passed, 0 s
           fail vmac_slice: no run of its own has judged this GDS; see 'signoff help levels'
   figures: bench_fir_utilization_pct=95.47 synth_cells=42192 die_area_um2=1.3872e+05
     core_area_um2=1.3354e+05 cell_area_um2=10346 wire_length_um=1.2036e+06 power_mw=8.6279
     period_ns=0.909 setup_slack_ns=0.010913 hold_slack_ns=0.002685 timed_endpoints=58746
     exceptions=9 excepted_endpoints=296 max_delays_ns=12.909
   SIGNOFF FAIL vmac (not signed off): 26 passed; failed: levels; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The other 26 groups passed, DRC (0 violations) and LVS among them. Figures from its report:

- Setup +10.9 ps at SS, hold +23.7 ps at SS and +2.7 ps at FF (func); shift setup +532.9 ps.
- Electrical: worst data slew 309.8 ps at SS and 318.7 ps at FF (``u_store/_15295_/A``, limit
  320 ps).
- Clocks: port-register skew 29.9 ps at SS (limit 45.5 ps), clock skew 85.0 ps; clock-pin slew
  over the limit on one register, ``u_exp/lsc[32]``, at 66.0 ps at TT. The ``u_ahb`` shadow
  registers, 72.0 ps in run 021, are no longer over.
- Drop (withdrawn in run 023: this folder held no run of the slice, so the slices drew no
  current): 0.488% on VDD and 0.482% on VSS against 2%. Sign-off 1.6d now spreads the slices'
  current over 450 and 432 points, where runs 016 to 020 read 4.91% and 4.11% with each slice's
  current at one node. The pending row ``vmac:ir`` failed this run (nothing failed under it) and
  is removed.
- Power on the FIR workload at TT: 8.63 mW for the spine's own cells. The report counts each
  slice with its own run (levels), so the unit is 8.63 + 8 x 59.48 = 484.4 mW, the figure that
  run 019's sign-off gave for the whole.

``levels`` failed because the clone's build folder held no sign-off run of the slice: the slice's
GDS is run 020's, copied, and its run had judged it in run 020's folder. With that run's folder
copied into the clone (build/signoff/vmac_slice from run 021's folder, whose report names the
same GDS, SHA-256 ``228f0926``), ``signoff run signoff/vmac.toml --only levels --out
build/signoff/vmac_levels`` passed: ``PASS  levels  1 of 1 items passed``. In one ``make
signoff``, the slice's run sits in the same folder.

The project's own checks on the top
-----------------------------------

- ``make targets-top``: TARGETS PASS. SLVT 1,887 of 310,044 cells (0.6%), hold buffers 9.12% of
  the standard-cell area, 33 chains (longest 1,593 flops), channels 5.13 to 5.18 um.
- ``make scan-shift-top``: PASS, all 33 chains.
- ``make ir-top``: IR TOP PASS, VDD 1.13% (7.89 mV), VSS 1.26% (8.80 mV).
- ``make flat-timing``: FLAT TIMING FAIL, on the H-tree layer check alone. Every timing line
  passes: setup +11.4 ps and hold +19.0 ps at SS, hold +2.7 ps at FF (func) and +4.0 ps (shift);
  no boundary hold endpoint failing (worst +24.1 ps at FF); tap spread 7.8 ps at SS and 8.2 ps at
  FF; insertion delay 575.5 ps and skew 90.5 ps at SS over 44,849 register clock pins. The layer
  check:

  .. code-block:: text

     net                            M2       M3       M4       M5       M6       M7    total   access      off
     clock_root_out               2.74     1.70     8.03     1.06   106.13     0.00   119.64     3.03    10.66
     FAIL  clock_root_out has 10.66 um off M6 and M7 (M2 2.74, M3 1.57, M4 6.12, M5 0.24)
     20 of 21 H-tree nets keep to M6 and M7 beyond pin access

  The guides (flow/vmac/clock_guides.tcl) give each tree pin's gcell a stack from M1 to M7, and
  the router ran 10.66 um of the root net's wire on M2 to M5 there. Run 020's route kept it within
  pin access. Not mended in this run.

Picture: runs/vmac_routed_022.png, from this run's GDS (M5 to M7).

The register over the clock slew limit
--------------------------------------

``u_exp/lsc[32]`` sits at (215.3, 121.4) um; the seven other registers of its leaf, ``u_xbar/source``
bits, sit within 4 um of (176, 141), 37 um away in x. The leaf was the second part of a split
leaf: the split cut at the median, so the far register stayed with three of the others, and
the clock balance later hung the part behind a chain of delay buffers next to them. Its wire is
about 50 um long, and the register read 66.0 ps where the seven others read 22 to 24 ps.
Swapping the leaf's driver (a session on the sign-off database and its TT parasitics) gave
64.6 ps with BUFx12 SLVT, 62.7 ps with BUFx16f SLVT and 61.9 ps with BUFx24 SLVT: the wire, not
the driver, sets the slew.

A third attempt at the physical ECO, outside the recipe: on a copy of the routed database
after the swaps, ``make vmac-eco-physical`` with the clock margin at 2 ps and the data margin at
0 split only this leaf (``Clock leaf clock_delay_403_out21043 split: 4 of 8 registers moved``;
the copy at (186.5, 136.4) um, so the far register's wire would still be about 45 um) and gave
the router 250 nets, 247 of them beside the new cell. Its detailed route read 1,835 violations at 80% of its first pass and then stopped with
``[ERROR DRT-1231] Pin u_permute/pi_data\[655\]$_DFF_P_/SE does not have access point``; its
retry was stopped, since it had not converged in runs 020 and 021 either.

The tree-stage fix that follows (commit bddfcd7, flow/vmac/clock_leaves.tcl) cuts each
wide leaf where the larger part spreads least and cuts a part again while it spreads over the
limit. Run on this run's placed database (``make vmac-cts``, 10 minutes), it split 36 leaves again,
and ``u_exp/lsc[32]`` got a leaf buffer of its own beside it (its leaf net holds that register
alone, driven from (215.9, 122.3) um). Its global route (``make vmac-grt``, 33 minutes) read 0
overflow after 12 extra rounds, 95 slew violations mended with 109 buffers, 7 hold buffers and a
worst setup slack of +7.8 ps by the stage's own estimate (this run: +8.0 ps). It has not been
routed in detail or signed off. Commit aa58aec tidies that procedure without changing what it does: on
the same placement its tree database has the same SHA-1 (4_1_cts.odb ``3c54f901``). No part was
cut twice on that placement, so the naming of a second copy has not run.

What this run decides
---------------------

- The ``u_ahb`` shadow leaves close in the tree stage, and the top needs no physical ECO for them.
- Sign-off's drop now passes at the top; the only sign-off miss of the top is one register's
  clock-pin slew (66.0 ps at TT), and ``levels`` passes once the slice's own run is in the folder.
- The H-tree's root net left M6 and M7 for 10.66 um in this route.
