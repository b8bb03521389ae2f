# Nellore-VMAC

Nellore-VMAC is the vector multiply-accumulate unit of a baseband DSP core, in the ASAP7 kit at 1.1 GHz. Eight placed copies of one hardened slice, `vmac_slice`, sit in two rows of four around a spine of flat logic in the top, `vmac`. Each slice has four Q15 multipliers (four real lanes or one complex lane), two 256x64 vector banks and four 32x46 accumulator banks, so the unit holds 48 SRAM macros. The spine holds the operand crossbar, three cross-slice permute levels with an 8-entry pattern table, the block-exponent reduction, the issue sequencer, the load and store buffers and the AHB-Lite registers. Peak throughput is 32 real or 8 complex MACs a cycle.

![Routed top](runs/vmac_routed_025.png)

The routed top of run 025 (440.64 x 314.82 um), drawn from its GDS with M5 (magenta), M6 (cyan) and M7 (yellow) only: the slices' M5 straps in the two rows, the spine's buses on M6 across the 97.20 um strip, and the H-tree's trunk on M6 along the strip's centre line with its column branches on M7. The other pictures are in runs/.

The figures below come from run 025 (runs/025-three-repairs.rst): both levels laid out again with `make signoff`'s steps and thread counts on the design inputs of commit 157348f, and signed off with `--record` at commits 157348f (slice) and e090632 (top, whose only change lists the reset crossings for the shift mode). Run 025 carries three repairs made after release 1.0: hold rule 9 of the sequencer (a PERM with `last` waits while a MAC micro-operation with `newblk` issued in the two cycles before it has not written, so that the MAC's clear no longer wipes the PERM's final writes from the block exponent), the banks' 10% derate on their setup and hold checks in the slice's constraints, and `scan_en` timed in the shift mode at both levels and in flat timing. Release 1.0 (tag `v1.0`, commit d4fdf7e, run 023) stands as it was released; its record is runs/023-make-signoff.rst.

The design is **not signed off**:

- The hardened slice is signed off: `SIGNOFF PASS vmac_slice: 28 passed` in run 025.
- The top is not: its sign-off ends in `SIGNOFF OPEN vmac (not signed off): 28 passed; open: ir`. Every other group passes. The drop (`ir`) is open on the row `vmac:ir` of signoff/pending, a fault of the command: sign-off joins each hardened slice's whole current at one node in the slice's middle and reads 4.92% on VDD and 4.11% on VSS there. The project's own drop check, which spreads each slice's current over the via stacks on its supply pins, stands in and passes (`make ir-top`: 1.13% on VDD and 1.26% on VSS, under 2%).
- The project's own flat timing (`make flat-timing`) passes every line in both modes at SS and FF, among them the tap spread (6.3 ps at SS, 10.7 ps at FF) and the `scan_en` lines of the shift mode.

Run 022's drop figure (0.49% and 0.48%) came from a folder without the slice's run, in which the slices drew no current; it is withdrawn (runs/023-make-signoff.rst).

## Targets and results

Figures come from the runs in runs/, each record naming its commits. Both levels' figures come from run 025 (runs/025-three-repairs.rst: the design inputs of commit 157348f, sign-off at commits 157348f and e090632), unless a row names another run. The sign-off figures of both levels are in runs/signoff.csv (run 025). Every timing figure rests on the typical-only SRAM views and is an estimate, as are power and drop, which take the banks' power from their Liberty alone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +66.1 ps; top +7.4 ps (sign-off), +13.6 ps (flat) | 025 |
| Core clock, hold at SS and FF | met, 10 ps uncertainty | slice +0.9 ps at FF, with the banks' checks derated by 10%; top +20.3 ps at SS, +7.0 ps at FF (sign-off), +19.3 and +0.9 ps (flat) | 025 |
| Fabric clock | 500 MHz, asynchronous | hclk paths met at every corner in both modes; the crossings group passes | 025 |
| Scan shift | 100 MHz, shift mode | shift mode met at every corner with `scan_en` free (sign-off); `scan_en` to 45,252 scan enables, 32,312 of them in the slices: setup +5,802.3 ps at SS, hold +44.8 ps at FF (flat); all 33 chains shift clean in simulation | 025 |
| Port budgets | operations 320 ps, load/store 455 ps, status 365 ps, AHB-Lite 900 ps | met; port-register skew 19.5 ps at SS (limit 45.5 ps) | 025 |
| PERM, accumulator read to write-back | at most 7 cycles | 7 cycles; a dependent PERM issues 7 cycles after the one before | bench `test=permute` |
| Crossbar operand, bank read to accumulator write | at most 9 cycles | a PERM on the MAC's row issues 10 cycles after a crossbar MAC, the 9-cycle write and one (the bench measures issue spacing) | bench `test=permute` |
| FIR workload, share of peak | at least 94% | 95.47% (LANES = 4), 96.94% (LANES = 2) | bench `test=fir`, run 017 |
| Slice utilization | 56% | 57.8% routed | 025 |
| Outline | slice at most 11,100 um2, top at most 142,000 um2 | 10,749.5 um2 (103.68 um square), 138,722 um2 (440.64 x 314.82 um) | 025 |
| Channels | at most 10 um | 5.13 to 5.18 um | 025 |
| H-tree | scripted, on M6 and M7 | met: 21 of 21 tree nets on M6 and M7 beyond pin access | 025 |
| Tap arrival spread | at most 15 ps | met: 6.3 ps at SS, 10.7 ps at FF (flat) | 025 |
| Insertion delay, skew | 600 ps, 100 ps | 573.7 ps, 84.2 ps at SS over both levels' registers (flat) | 025 |
| Hold, slice-to-spine and spine-to-slice | closed | closed: 0 endpoints failing, worst +22.8 ps at FF (flat); every hold check met (sign-off) | 025 |
| Hold buffers | under 10% of cell area | 9.46% of the whole design's standard-cell area | 025 |
| SLVT share | at most 25% of cells | 0.6% of the whole design's cells (1,974 of 312,286) | 025 |
| Slew, capacitance | 320 ps on every pin, Liberty limits | met: worst 312.7 ps at SS, 305.8 ps at FF; capacitance met | 025 |
| Clock-pin slew | at most 60 ps at TT | met: worst 50.3 ps, 0 of 12,830 pins over | 025 |
| Static drop, slice | 1% of 3% | 0.82% | 025 |
| Static drop, top | 2% of 3% | own check (`make ir-top`) 1.13% on VDD and 1.26% on VSS; sign-off reads 4.92% and 4.11% with each slice's current at one node (pending row `vmac:ir`, a fault of the command) | 025 |
| DRC, LVS | clean | pass at both levels | 025 |
| Scan | full scan, chains of at most 2,000 flops | 33 chains (3 in each slice, 8 on clk and 1 on hclk in the spine), longest 1,593 flops; all shift clean in simulation | 025 |
| Clock gating | gated register groups | 311 integrated clock gates: 200 in the slices, 111 in the spine (62 gates and 49 column copies) | 018 |
| Power, FIR workload at TT | reported | slice 59.54 mW; unit 485.1 mW (spine 8.79 mW and 8 slices; macros from their Liberty) | 025 |
| Size, slice | about 21,000 cells | 23,444 synthesized, 29,827 routed | 025 |
| Size, spine | about 18,000 cells | 42,217 synthesized, 73,670 routed | 025 |
| Size, unit | about 186,000 cells and 48 macros | 229,769 synthesized, 312,286 routed, 48 macros (doc/plan.rst, Size) | 025 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items at the top, 15 of 15 at the slice; top 99.6% and 99.6%, slice 98.3% and 98.6%; top 96.7% and 100%, slice 100% and 90% | 025 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the reference model, the full RTL with 33 scan chains, the testbench and its sign-off checks at both levels, the LANES = 2 configuration (elaborated and simulated, run 017), `make signoff` as one command from a clean checkout (run 023, 4 h 38 min), the slice from RTL to GDS with a passing sign-off (run 025), the top from synthesis to GDS with every sign-off group passing but the drop, whose fault is the command's (run 025), setup and hold at every corner and in flat timing, the hold on every path across the slice boundary, the tap spread, insertion delay and skew over both levels, the H-tree on M6 and M7, slew on every data pin and every clock pin, the drop on both rails by the project's own check, the block exponent behind a MAC with `newblk` (hold rule 9), the banks' 10% derate on their setup and hold checks at both levels, `scan_en` timed in the shift mode at both levels and in flat timing, the hand-off views of both levels with their read-back (`make views`, `make views-check`, run 025), the integration notes with the budgets (doc/integration.rst), and the project's own reset, scan shift, lane-count, freeze and target checks.

RTL freeze was declared at commit a72a5b4 and moved to commit a208dca, whose sequencer change (hold rule 9) has the failing block-exponent sequences of the bench as its reason (runs/index.rst). The slice's RTL is unchanged since a72a5b4. The LANES = 2 change made before that left the LANES = 4 netlists of both levels identical or equivalent to the frozen RTL's (`make freeze-check`, run 017).

Open after run 025:

- The drop at the top in sign-off (pending row `vmac:ir`, reason 'tool:'): the command joins each slice's whole current at one M1 node in the slice's middle (its voltage report has one row a slice) and reads 4.92% on VDD and 4.11% on VSS. `make ir-top` stands in (1.13% on VDD and 1.26% on VSS). While the row stands, no SIGNOFF PASS at the top is possible, and a release run fails its bars on it.
- `make signoff` has not run as one command at these commits. Run 025 ran its steps, at its thread counts, in two clean clones and the project's folder on one build folder (runs/025-three-repairs.rst). Release 1.0 is not re-released: its tag and figures stay run 023's.
- The slice's timing views carry no arc on `scan_en`, since they are written in the functional mode, so the top's sign-off times `scan_en` into the spine alone; flat timing times it into the slices' scan enables as well.
- Margins are thin: the slice's hold at FF is +0.9 ps, at a bank input where its routed ECO had no cell left to swap (it aims at 8 ps), and flat timing reads the same path; hold buffers take 9.46% of the cell area against 10%.
- Not taken up: the slice's constraints give its outputs no minimum delay, so no hold budget is carried by the slice itself; hold across the boundary is closed at the top instead (flat timing and sign-off, run 025).
- One mutant survives at the top (`u_permute.stage_valid[2]` stuck at 1, 96.7% of mutants caught, run 025). It changes clock enables only: the outputs matched cycle by cycle over every bench run (run 019). No test was added that looks inside the design, since sign-off's bench may not.
- LANES = 2 is simulated only: not synthesized, laid out or signed off.
- Scripts of earlier ECOs that `make signoff` no longer runs stay in the tree, outside the recipe and CI: the physical ECO (`make vmac-eco-physical`, flow/vmac/eco_physical.tcl), which ran in run 019 at commit d30d839 and whose incremental route stopped on DRT-1231 in runs 020 to 022 (last at commit 20ac5cf); the port-net rename (`make vmac-port-net-names`), which ran in run 021 at commit 52a5f58; and the global-route guides of a failed stage (`make vmac-grt-guides`), which ran in run 009 at commit f3c4ad0.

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
