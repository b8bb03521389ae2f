# Nellore-VMAC

Nellore-VMAC is the vector multiply-accumulate unit of a baseband DSP core, in the ASAP7 kit at 1.1 GHz. Eight placed copies of one hardened slice, `vmac_slice`, sit in two rows of four around a spine of flat logic in the top, `vmac`. Each slice has four Q15 multipliers (four real lanes or one complex lane), two 256x64 vector banks and four 32x46 accumulator banks, so the unit holds 48 SRAM macros. The spine holds the operand crossbar, three cross-slice permute levels with an 8-entry pattern table, the block-exponent reduction, the issue sequencer, the load and store buffers and the AHB-Lite registers. Peak throughput is 32 real or 8 complex MACs a cycle.

![Routed top](runs/vmac_routed_023.png)

The routed top of run 023 (440.64 x 314.82 um), drawn from its GDS with M5 (magenta), M6 (cyan) and M7 (yellow) only: the slices' M5 straps in the two rows, the spine's buses on M6 across the 97.20 um strip, and the H-tree's trunk on M6 along the strip's centre line with its column branches on M7. The other pictures are in runs/.

This is release 1.0 (tag `v1.0`, commit d4fdf7e), with one change made after it (below). Its figures come from run 023 (runs/023-make-signoff.rst): one `make signoff` from a clean checkout of commit 11f8eaf with an empty build folder, whose design inputs the release commit keeps unchanged, and the release runs `signoff run --release` at each level on that run's results at commit 800236b, which holds the pending list and recorded figures that run 023 gave.

The design is **not signed off**:

- The hardened slice is signed off: `SIGNOFF PASS vmac_slice: 27 passed` in run 023, and `SIGNOFF PASS vmac_slice: 29 passed` in its release run (lock and record included).
- The top is not: its release run ends in `SIGNOFF FAIL vmac (not signed off): 29 passed; failed: ir` (run 023's own sign-off, before commit 800236b set the pending list right, ended in `failed: ir, clocks`, clocks only on a stale pending row). Every group passes but the drop (`ir`), whose row `vmac:ir` in signoff/pending is a fault of the command: sign-off joins each hardened slice's whole current at one node in the slice's middle and reads 4.91% on VDD and 4.11% on VSS there. The project's own drop check, which spreads each slice's current over the via stacks on its supply pins, stands in and passes (`make ir-top`: 1.13% and 1.26%, under 2%).
- The project's own flat timing (`make flat-timing`) fails one line in run 023: the H-tree tap spread at FF, 16.3 ps against 15 ps (14.9 ps at SS). Every other line passes: setup, hold, the hold across the slice boundary, insertion delay, skew and the H-tree's layers.

After the release, commit 1356a77 breaks ties in the routed ECO's tap balance (flow/vmac/eco_taps.tcl). Run 024 (runs/024-tap-balance.rst) reran the ECO and the final stage of that commit on run 023's routed database: flat timing then passes in every mode and corner (tap spread 6.9 ps at SS and 12.2 ps at FF), and its sign-off ends in `SIGNOFF OPEN vmac (not signed off): 27 passed; open: ir` (setup +5.1 ps at SS, hold +5.4 ps at FF), open only on the tool row. `make signoff` has not run as one command at that commit, so the release's figures stay run 023's; the rows below name run 024 where it changes them.

Run 022's drop figure (0.49% and 0.48%) came from a folder without the slice's run, in which the slices drew no current; it is withdrawn (runs/023-make-signoff.rst).

## Targets and results

Figures come from the runs in runs/, each record naming its commits. The slice's figures come from run 012 (flow of commit 52a7408, RTL of commit a72a5b4); runs 018, 020, 022 and 023 rebuilt it from clean checkouts (commits f7edc7b, 1706f52, 20ac5cf and 11f8eaf) with the same figures. The top's come from run 023 (one `make signoff` at commit 11f8eaf; the RTL of commit a72a5b4). The sign-off figures of both levels are in runs/signoff.csv (run 023). Every timing figure rests on the typical-only SRAM views and is an estimate, as are power and drop, which take the banks' power from their Liberty alone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +67.5 ps; top +5.1 ps (sign-off), +5.1 ps (flat) | 012, 023 |
| Core clock, hold at SS and FF | met, 10 ps uncertainty | slice +8.0 ps at FF; top +21.4 ps at SS, +4.3 ps at FF (sign-off), +19.0 and +1.5 ps (flat) | 012, 023 |
| Fabric clock | 500 MHz, asynchronous | hclk paths met at every corner in both modes; the crossings group passes | 023 |
| Scan shift | 100 MHz, shift mode | shift mode met at every corner (setup +528.8 ps, hold +4.3 ps); all 33 chains shift clean in simulation | 023 |
| Port budgets | operations 320 ps, load/store 455 ps, status 365 ps, AHB-Lite 900 ps | met; port-register skew 31.1 ps at SS (limit 45.5 ps) | 023 |
| PERM, accumulator read to write-back | at most 7 cycles | 7 cycles; a dependent PERM issues 7 cycles after the one before | bench `test=permute` |
| Crossbar operand, bank read to accumulator write | at most 9 cycles | a PERM on the MAC's row issues 10 cycles after a crossbar MAC, the 9-cycle write and one (the bench measures issue spacing) | bench `test=permute` |
| FIR workload, share of peak | at least 94% | 95.47% (LANES = 4), 96.94% (LANES = 2) | bench `test=fir`, run 017 |
| Slice utilization | 56% | 57.6% routed | 012 |
| Outline | slice at most 11,100 um2, top at most 142,000 um2 | 10,749.5 um2 (103.68 um square), 138,722 um2 (440.64 x 314.82 um) | 012, 023 |
| Channels | at most 10 um | 5.13 to 5.18 um | 023 |
| H-tree | scripted, on M6 and M7 | met: 21 of 21 tree nets on M6 and M7 beyond pin access (run 022's route took the root net off them for 10.66 um) | 023 |
| Tap arrival spread | at most 15 ps | **not met at release 1.0**: 14.9 ps at SS, 16.3 ps at FF (flat); met after it: 6.9 ps and 12.2 ps with ties broken in the balance | 023, 024 |
| Insertion delay, skew | 600 ps, 100 ps | 573.4 ps, 84.0 ps at SS over both levels' registers (flat); 579.5 ps and 88.2 ps in run 024 | 023, 024 |
| Hold, slice-to-spine and spine-to-slice | closed | closed: 0 endpoints failing, worst +27.6 ps at FF (flat); every hold check met (sign-off) | 023 |
| Hold buffers | under 10% of cell area | 9.10% of the whole design's standard-cell area | 023 |
| SLVT share | at most 25% of cells | 0.6% of the whole design's cells (1,879 of 309,877) | 023 |
| Slew, capacitance | 320 ps on every pin, Liberty limits | met: worst 302.8 ps at SS, 291.0 ps at FF; capacitance met | 023 |
| Clock-pin slew | at most 60 ps at TT | met: worst 41.1 ps, 0 of 12,828 pins over | 023 |
| Static drop, slice | 1% of 3% | 0.84% | 012 |
| Static drop, top | 2% of 3% | own check (`make ir-top`) 1.13% VDD, 1.26% VSS; sign-off reads 4.91% and 4.11% with each slice's current at one node (pending row `vmac:ir`, a fault of the command) | 023 |
| DRC, LVS | clean | pass at both levels | 012, 023 |
| Scan | full scan, chains of at most 2,000 flops | 33 chains (3 in each slice, 8 on clk and 1 on hclk in the spine), longest 1,593 flops; all shift clean in simulation | 023 |
| Clock gating | gated register groups | 311 integrated clock gates: 200 in the slices, 111 in the spine (62 gates and 49 column copies) | 018 |
| Power, FIR workload at TT | reported | slice 59.48 mW; unit 484.4 mW (spine 8.55 mW and 8 slices; macros from their Liberty) | 012, 023 |
| Size, slice | about 21,000 cells | 23,444 synthesized, 29,523 routed | 012 |
| Size, spine | about 18,000 cells | 42,192 synthesized, 73,693 routed | 023 |
| Size, unit | about 186,000 cells and 48 macros | 229,744 synthesized, 309,877 routed, 48 macros (doc/plan.rst, Size) | 023 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items; top 99.6% and 99.6%, slice 98.3% and 98.6%; top 96.7% and 100%, slice 100% and 90% | 023, 012 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the reference model, the full RTL with 33 scan chains, the testbench and its sign-off checks at both levels, the LANES = 2 configuration (elaborated and simulated, run 017), `make signoff` as one command from a clean checkout (run 023, 4 h 38 min), the slice from RTL to GDS with a passing sign-off and release run, the top from synthesis to GDS with every sign-off group passing but the drop, whose fault is the command's (run 023), setup and hold at every corner and in flat timing, the hold on every path across the slice boundary, insertion delay and skew over both levels, the H-tree on M6 and M7, slew on every data pin and every clock pin, the drop on both rails by the project's own check, the hand-off views of both levels with their read-back (`make views`, `make views-check`, run 023), the integration notes with the budgets (doc/integration.rst, run 019), and the project's own reset, scan shift, lane-count, freeze and target checks.

RTL freeze is declared at commit a72a5b4 (runs/index.rst). The LANES = 2 change made since leaves the LANES = 4 netlist of the top identical to the frozen RTL's and that of the slice equivalent to it (`make freeze-check`, run 017).

Open at release 1.0 (run 023):

- The drop at the top in sign-off (pending row `vmac:ir`, reason 'tool:'): the command joins each slice's whole current at one M1 node in the slice's middle (its voltage report has one row a slice) and reads 4.91% on VDD and 4.11% on VSS. `make ir-top` stands in (1.13% and 1.26%).
- The tap spread at FF in flat timing: 16.3 ps against 15 ps at release 1.0. The tap balance of the routed ECO stopped where two spine taps tied at the early end (runs/023-make-signoff.rst). Commit 1356a77 mends the balance, and run 024 reads 12.2 ps on run 023's route; a `make signoff` of that commit, which would close this item at release, has not run.
- Known and not yet mended (found after release 1.0, all three to be laid out together): a PERM with `last` issued 0 or 1 cycles after a MAC with `newblk` has its final writes cleared from the block exponent E by the MAC's later clear, so a NORM with `bfp` then shifts too little (no hold rule covers that order); the slice's constraints derate the banks' typical-only views on delays but not on their setup and hold checks, which the top's constraints do; and `scan_en` is held by case analysis in both modes at both levels, so its stated input delays time nothing.
- Not taken up: the slice's constraints give its outputs no minimum delay, so no hold budget is carried by the slice itself; hold across the boundary is closed at the top instead (flat timing and sign-off, run 023).
- One mutant survives at the top (`u_permute.stage_valid[2]` stuck at 1, 96.7% of mutants caught). It changes clock enables only: the outputs matched cycle by cycle over every bench run (run 019). No test was added that looks inside the design, since sign-off's bench may not.
- LANES = 2 is simulated only: not synthesized, laid out or signed off.
- The physical ECO (`make vmac-eco-physical`) is outside `make signoff`: its incremental route stopped on DRT-1231 in runs 020 to 022.

## Use

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog 13, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | model tests, case-file check, lane-count check, four-state reset simulation, the 12 bench runs and the 4 bench runs with LANES = 2 |
| `make ci` | what CI runs: `make test`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with its checks, the scan shift simulation and `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS with the routed ECO's swaps, the slice's hand-off views, `signoff run --record` at each level, and the project's own checks (4 h 38 min in run 023) |
| `make slice-place`, `make vmac-place` | the flow of each level through detailed placement; later stages are `-cts`, `-grt`, `-route`, `-eco`, `-final`, and `slice-views` writes the slice's hand-off views; `vmac-eco-physical`, the top's physical ECO on the routed database, is outside `make signoff` (its route met DRT-1231 in runs 020 to 022) |
| `make vmac-cuts`, `make vmac-bumps`, `make vmac-grt-guides`, `make vmac-image-routed` | the top's global-route overflow by column cut; the bump feed points for sign-off's drop analysis (signoff/vmac_bumps.toml); a failed global route's guides handed to the detailed router; the picture of the routed top from its GDS |
| `make scan-shift-slice`, `make scan-shift-top`, `make targets-slice`, `make targets-top`, `make flat-timing`, `make ir-top` | the project's own checks on the built databases; `make ir-top` reads the top's power from its sign-off run |
| `make views`, `make views-check` | the top's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, port SDCs) from `VIEWS_DB` into `VIEWS_OUT` (default build/views/vmac); their read-back and the Liberty views' port timing against the routed netlist's |
| `make freeze-check` | both levels synthesized from the RTL of the freeze and from the working tree, and the netlists compared or proven equivalent (about 10 minutes) |
| `make model-test`, `make bench`, `make bench-lanes2`, `make cases` | parts of `make test`; `make cases` regenerates tests/cases/ from the model |

The test command of this repository is `make ci`. Build output goes to build/, which is never committed.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: package, wrappers (rtl/common), slice, spine, top |
| tb/ | testbench, and models of the two SRAM macros and the clock-gate cell for simulation |
| model/ | bit-exact reference model in Python, with its tests |
| tests/ | the case generator and the generated cases (tests/cases) |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | flow settings and scripts by level, on OpenROAD-flow-scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | the design descriptions that sign-off reads |
| scripts/ | the project's own checks |
| doc/ | specification, plan, review table and integration notes |
| runs/ | the table of runs, run records and layout pictures |
