# Nellore-VMAC

Nellore-VMAC is the vector multiply-accumulate unit of a baseband DSP core, in the ASAP7 kit at 1.1 GHz. Eight placed copies of one hardened slice, `vmac_slice`, sit in two rows of four around a spine of flat logic in the top, `vmac`. Each slice has four Q15 multipliers (four real lanes or one complex lane), two 256x64 vector banks and four 32x46 accumulator banks, so the unit holds 48 SRAM macros. The spine holds the operand crossbar, three cross-slice permute levels with an 8-entry pattern table, the block-exponent reduction, the issue sequencer, the load and store buffers and the AHB-Lite registers. Peak throughput is 32 real or 8 complex MACs a cycle.

![Routed top](runs/vmac_routed_022.png)

The routed top of run 022 (440.64 x 314.82 um), drawn from its GDS with M5 (magenta), M6 (cyan) and M7 (yellow) only: the slices' M5 straps in the two rows, the spine's buses on M6 across the 97.20 um strip, and the H-tree's trunk on M6 along the strip's centre line with its column branches on M7. The other pictures are in runs/.

The design is **not signed off**. Run 022 (runs/022-recipe-clones.rst) built both levels with the steps of `make signoff` at commit 20ac5cf, from clean clones of that commit, at the recipe's thread counts; `make signoff` itself has not run as one command in one folder. The hardened slice ends in `SIGNOFF PASS vmac_slice: 27 passed`, with the same figures as runs 012, 018 and 020, and its routed database and views are identical to run 020's. The top's sign-off ends in `SIGNOFF FAIL vmac (not signed off): 26 passed; failed: levels; open: clocks`:

- **clocks** (pending row `vmac:clocks`): one register, `u_exp/lsc[32]`, reads 66.0 ps of clock-pin slew at TT against 60 ps; the other 12,827 clock pins are under the limit. Commit bddfcd7 gives that register a leaf buffer of its own in the tree stage; it has not been routed.
- **levels** failed only because the top's clone held no run of the slice: with the slice's own run of the same GDS put in its folder, `levels` passes. In one `make signoff` that run is in the same folder.

Every other group passes, timing at every corner in both modes, electrical, the drop (0.49% on VDD and 0.48% on VSS, now that sign-off spreads the slices' current), DRC, LVS, gate-level simulation, equivalence, crossings, coverage and mutants among them. The project's own checks pass on run 022 but one: flat timing meets every timing line, and its H-tree layer check fails on the root net, which the router took off M6 and M7 for 10.66 um.

## Targets and results

Figures come from the runs in runs/, each record naming its commits. The slice's figures come from run 012 (flow of commit 52a7408, RTL of commit a72a5b4); runs 018, 020 and 022 rebuilt it from clean checkouts (commits f7edc7b, 1706f52 and 20ac5cf) with the same figures. The top's come from run 022 (commit 20ac5cf; the RTL of commit a72a5b4). The sign-off figures of both levels are in runs/signoff.csv (run 022). Every timing figure rests on the typical-only SRAM views and is an estimate, as are power and drop, which take the banks' power from their Liberty alone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +67.5 ps; top +10.9 ps (sign-off), +11.4 ps (flat) | 012, 022 |
| Core clock, hold at SS and FF | met, 10 ps uncertainty | slice +8.0 ps at FF; top +23.7 ps at SS, +2.7 ps at FF (sign-off), +19.0 and +2.7 ps (flat) | 012, 022 |
| Fabric clock | 500 MHz, asynchronous | hclk paths met at every corner in both modes; the crossings group passes | 022 |
| Scan shift | 100 MHz, shift mode | shift mode met at every corner (setup +532.9 ps, hold +2.7 ps); all 33 chains shift clean in simulation | 022 |
| Port budgets | operations 320 ps, load/store 455 ps, status 365 ps, AHB-Lite 900 ps | met; port-register skew 29.9 ps at SS (limit 45.5 ps) | 022 |
| PERM, accumulator read to write-back | at most 7 cycles | 7 cycles; a dependent PERM issues 7 cycles after the one before | bench `test=permute` |
| Crossbar operand, bank read to accumulator write | at most 9 cycles | a PERM on the MAC's row issues 10 cycles after a crossbar MAC, the 9-cycle write and one (the bench measures issue spacing) | bench `test=permute` |
| FIR workload, share of peak | at least 94% | 95.47% (LANES = 4), 96.94% (LANES = 2) | bench `test=fir`, run 017 |
| Slice utilization | 56% | 57.6% routed | 012 |
| Outline | slice at most 11,100 um2, top at most 142,000 um2 | 10,749.5 um2 (103.68 um square), 138,722 um2 (440.64 x 314.82 um) | 012, 022 |
| Channels | at most 10 um | 5.13 to 5.18 um | 022 |
| H-tree | scripted, on M6 and M7 | **not met in run 022**: 20 of 21 tree nets on M6 and M7 beyond pin access; the root net has 10.66 um on M2 to M5 (run 020's route met it) | 022 |
| Tap arrival spread | at most 15 ps | 7.8 ps at SS, 8.2 ps at FF (flat) | 022 |
| Insertion delay, skew | 600 ps, 100 ps | 575.5 ps, 90.5 ps at SS over both levels' registers (flat) | 022 |
| Hold, slice-to-spine and spine-to-slice | closed | closed: 0 endpoints failing, worst +24.1 ps at FF (flat); every hold check met (sign-off) | 022 |
| Hold buffers | under 10% of cell area | 9.12% of the whole design's standard-cell area | 022 |
| SLVT share | at most 25% of cells | 0.6% of the whole design's cells (1,887 of 310,044) | 022 |
| Slew, capacitance | 320 ps on every pin, Liberty limits | met: worst 309.8 ps at SS, 318.7 ps at FF; capacitance met | 022 |
| Clock-pin slew | at most 60 ps at TT | **not met**: 1 of 12,828 pins over, 66.0 ps (`u_exp/lsc[32]`) | 022 |
| Static drop, slice | 1% of 3% | 0.84% | 012 |
| Static drop, top | 2% of 3% | sign-off 0.49% VDD, 0.48% VSS; own check (`make ir-top`) 1.13% VDD, 1.26% VSS | 022 |
| DRC, LVS | clean | pass at both levels | 012, 022 |
| Scan | full scan, chains of at most 2,000 flops | 33 chains (3 in each slice, 8 on clk and 1 on hclk in the spine), longest 1,593 flops; all shift clean in simulation | 022 |
| Clock gating | gated register groups | 311 integrated clock gates: 200 in the slices, 111 in the spine (62 gates and 49 column copies) | 018 |
| Power, FIR workload at TT | reported | slice 59.48 mW; unit 484.4 mW (spine 8.63 mW and 8 slices; macros from their Liberty) | 012, 022 |
| Size, slice | about 21,000 cells | 23,444 synthesized, 29,523 routed | 012 |
| Size, spine | about 18,000 cells | 42,192 synthesized, 73,860 routed | 022 |
| Size, unit | about 186,000 cells and 48 macros | 229,744 synthesized, 310,044 routed, 48 macros (doc/plan.rst, Size) | 022 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items; top 99.6% and 99.6%, slice 98.3% and 98.6%; top 96.7% and 100%, slice 100% and 90% | 022, 012 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the reference model, the full RTL with 33 scan chains, the testbench and its sign-off checks at both levels, the LANES = 2 configuration (elaborated and simulated, run 017), the slice from RTL to GDS with a passing sign-off, the top from synthesis to GDS with every sign-off group passing but one register's clock-pin slew (run 022), setup and hold at every corner and in flat timing, the hold on every path across the slice boundary, tap spread, insertion delay and skew over both levels, slew on every data pin, the drop on both rails by sign-off and by the project's own check, the hand-off views of both levels with their read-back (`make views`, `make views-check`, run 019), the integration notes with the budgets (doc/integration.rst, run 019), and the project's own reset, scan shift, lane-count, freeze, target and drop checks.

RTL freeze is declared at commit a72a5b4 (runs/index.rst). The LANES = 2 change made since leaves the LANES = 4 netlist of the top identical to the frozen RTL's and that of the slice equivalent to it (`make freeze-check`, run 017).

Open (runs 020 to 022):

- Clock-pin slew at the top: `u_exp/lsc[32]` at 66.0 ps at TT (pending row `vmac:clocks`). The tree stage's split of wide leaves cut at the median and left this register with three others 37 um away. Commit bddfcd7 cuts where the larger part spreads least, and at the tree stage of run 022's placement it gives the register a leaf buffer of its own; the change has not been routed or signed off. The physical ECO that would split the leaf after routing met the router's DRT-1231 stop in its incremental route in runs 020, 021 and 022, and is no longer part of `make signoff`.
- The H-tree layer check of `make flat-timing` fails on run 022: the root net `clock_root_out` has 10.66 um on M2 to M5 in the gcells over its pins, where the guides allow a stack from M1 to M7. Not mended.
- `make signoff` has not run as one command: run 022 ran its steps in two clean clones of the same commit, the top on a slice identical to the one built beside it. Its `levels` check needs the slice's run in the same folder, which one command gives. The command takes about five hours.
- No release has been made, and there is no tag v1.0: the release commit's `make signoff` has not run, and the top is not signed off.
- Not taken up: the slice's constraints give its outputs no minimum delay, so no hold budget is carried by the slice itself; hold across the boundary is closed at the top instead (flat timing and sign-off, run 022).
- One mutant survives at the top (`u_permute.stage_valid[2]` stuck at 1, 96.7% of mutants caught). It changes clock enables only: the outputs matched cycle by cycle over every bench run (run 019). No test was added that looks inside the design, since sign-off's bench may not.
- LANES = 2 is simulated only: not synthesized, laid out or signed off.

## Use

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog 13, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | model tests, case-file check, lane-count check, four-state reset simulation, the 12 bench runs and the 4 bench runs with LANES = 2 |
| `make ci` | what CI runs: `make test`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with its checks, the scan shift simulation and `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS with the routed ECO's swaps, the slice's hand-off views, `signoff run --record` at each level, and the project's own checks (about five hours) |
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
