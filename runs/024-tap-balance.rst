Run 024: the tap balance on run 023's route, with ties broken
===============================================================

Run 023's flat timing failed the tap spread at FF (16.3 ps against 15 ps) because the tap
balance stopped where two spine taps tied at the early end (runs/023-make-signoff.rst). Commit
1356a77 changes the balance (flow/vmac/eco_taps.tcl): a swap that keeps the largest spread over
the corners and lowers the taps' variance, summed over the corners, by at least 1 ps2 is taken
too, so that the next round can move the other tap of a tie. Nothing else changed.

This run is the routed ECO and the final stage of that commit on run 023's routed database:
a copy of run 023's build folder, with 5_route.odb put back to the routed and filled database
(5_3_fillcell.odb, as the route stage leaves it), then ``make vmac-eco vmac-final``, sign-off
with ``--record`` and ``make flat-timing``. The stages before the ECO do not change with this
commit and repeat exactly at the recipe's thread counts (run 023's slice and tree databases have
the SHA-1s of runs 020 and 022), so ``make signoff`` at this commit should give this result; it
has not run as one command at this commit. Every timing figure rests on the typical-only SRAM
views and is an estimate, as do power and drop.

The balance
-----------

.. code-block:: text

   Taps before the balance, slow: spread 23.6 ps
   Taps before the balance, fast: spread 20.0 ps
   [INFO FLW-0973] Tap round 1: clock_column_3 to BUFx16f_ASAP7_75t_L, largest spread 19.4 ps, variance 73.3 ps2.
   [INFO FLW-0973] Tap round 2: clock_column_2 to BUFx16f_ASAP7_75t_L, largest spread 18.5 ps, variance 62.6 ps2.
   [INFO FLW-0973] Tap round 3: clock_column_3 to BUFx16f_ASAP7_75t_R, largest spread 15.1 ps, variance 37.8 ps2.
   [INFO FLW-0973] Tap round 4: clock_spine_2 to BUFx16f_ASAP7_75t_L, largest spread 14.9 ps, variance 31.2 ps2.
   [INFO FLW-0973] Tap round 5: clock_spine_3 to BUFx16f_ASAP7_75t_L, largest spread 13.6 ps, variance 27.4 ps2.
   [INFO FLW-0973] Tap round 6: clock_spine_2 to BUFx16f_ASAP7_75t_R, largest spread 13.6 ps, variance 23.1 ps2.
   [INFO FLW-0973] Tap round 7: clock_spine_3 to BUFx16f_ASAP7_75t_R, largest spread 11.0 ps, variance 22.6 ps2.
   [INFO FLW-0973] Tap round 8: clock_spine_0 to BUFx16f_ASAP7_75t_L, largest spread 11.0 ps, variance 19.8 ps2.
   [INFO FLW-0973] Tap round 9: clock_upper_2 to BUFx16f_ASAP7_75t_L, largest spread 11.0 ps, variance 18.5 ps2.
   [INFO FLW-0973] Tap round 10: clock_spine_1 to BUFx16f_ASAP7_75t_L, largest spread 11.0 ps, variance 17.3 ps2.
   Taps after the balance, slow: spread 6.9 ps
   Taps after the balance, fast: spread 11.0 ps

The first three rounds are run 023's. Rounds 4 and 6 keep the largest spread or lower it by
no more than 0.2 ps, and run 023's balance would have stopped before them. The rest of the ECO
went as in run 023: one late leaf buffer and 10 cells swapped to a faster flavour for setup, 256
cells to a slower one for hold in the first pass, none in the second, and the judging session
passed (``[INFO FLW-0968] The ECO's database meets hold and setup at every corner.``). ECO and
final stage took 15 minutes.

Flat timing
-----------

``make flat-timing``: ``FLAT TIMING PASS in every mode and corner``; the H-tree layer check
passes (the wires are run 023's).

.. code-block:: text

   Flat timing of vmac, mode func, corner slow
   PASS  setup WNS 5.1 ps, TNS 0.0 ps
   PASS  hold WNS 15.8 ps, TNS 0.0 ps
   PASS  boundary hold worst 48.0 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 6.9 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 579.5 ps at 44849 register clock pins (at most 600)
   PASS  clock clk skew 88.2 ps, arrivals 491.3 to 579.5 ps (at most 100)
   Flat timing of vmac, mode func, corner fast
   PASS  setup WNS 191.4 ps, TNS 0.0 ps
   PASS  hold WNS 1.2 ps, TNS 0.0 ps
   PASS  boundary hold worst 23.4 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 12.2 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 377.0 ps at 44849 register clock pins (at most 600)
   PASS  clock clk skew 62.6 ps, arrivals 314.4 to 377.0 ps (at most 100)

In shift mode: hold +28.3 ps at SS and +4.0 ps at FF, the same tap spreads. The spine taps,
slowed by one or two flavours, moved the insertion delay from 573.4 to 579.5 ps at SS and the
skew from 84.0 to 88.2 ps: 20.5 ps and 11.8 ps are left to their limits. Hold in flat timing at
FF is +1.2 ps (run 023: +1.5 ps).

Sign-off
--------

``signoff run signoff/vmac.toml -j 6 --record`` in the copy, with the pending list and recorded
figures of commit 800236b (56 minutes, beside other runs):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1138 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_fir_utilization_pct=95.47 synth_cells=42192 die_area_um2=1.3872e+05
     core_area_um2=1.3354e+05 cell_area_um2=10327 wire_length_um=1.2004e+06 power_mw=484.34
     period_ns=0.909 setup_slack_ns=0.005072 hold_slack_ns=0.005356 timed_endpoints=58746
     exceptions=9 excepted_endpoints=296 max_delays_ns=12.909
   SIGNOFF OPEN vmac (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every group passes but the drop, open on the tool row ``vmac:ir`` (4.91% and 4.11%, as in run
023). ``lock`` is not applicable in a copy outside the project's folder. runs/signoff.csv keeps
release 1.0's figures (run 023), which these lie within 2% of. ``make targets-top`` passes (SLVT
1,875 of 309,877 cells, hold buffers 9.10%).

What this run decides
---------------------

- Breaking ties in the tap balance closes the tap spread at FF on run 023's route: 12.2 ps in flat
  timing, against 16.3 ps.
- This is not a run of ``make signoff``: it reruns the ECO and the final stage of the new commit on
  run 023's routed database.
