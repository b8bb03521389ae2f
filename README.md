# Nellore-VMAC

Nellore-VMAC is the vector multiply-accumulate unit of a baseband DSP core, in the ASAP7 kit at 1.1 GHz. Eight placed copies of one hardened slice, `vmac_slice`, sit in two rows of four around a spine of flat logic in the top, `vmac`. Each slice has four Q15 multipliers (four real lanes or one complex lane), two 256x64 vector banks and four 32x46 accumulator banks, so the unit holds 48 SRAM macros. The spine holds the operand crossbar, three cross-slice permute levels with an 8-entry pattern table, the block-exponent reduction, the issue sequencer, the load and store buffers and the AHB-Lite registers. Peak throughput is 32 real or 8 complex MACs a cycle.

![Routed top](runs/vmac_routed.png)

The routed top of run 019 (440.64 x 314.82 um), drawn from its GDS with M5 (magenta), M6 (cyan) and M7 (yellow) only: the slices' M5 straps in the two rows, the spine's buses on M6 across the 97.20 um strip, and the H-tree's trunk on M6 along the strip's centre line with its column branches on M7. The other pictures are in runs/.

The design is **not signed off**. The hardened slice is: its sign-off ends in SIGNOFF PASS, on run 012's database and again from a clean checkout of commit f7edc7b, where `make signoff` built the slice from its RTL to GDS with the same figures (run 018). The top's sign-off on run 019 ends in `SIGNOFF OPEN vmac (not signed off): 28 passed; open: ir`. Every group passes but the drop, among them timing at every corner in both modes, electrical, clocks, DRC (288 sampled windows), LVS, gate-level simulation, equivalence, crossings, coverage and mutants. The drop stays open because the command joins each slice's current at one node (a fault of the command, listed as such); the project's own drop check passes in its place. Run 020 built both levels with `make signoff` from a clean checkout of commit 1706f52. The slice again ends in SIGNOFF PASS and passes the release bars. The top routed to 0 violations, but the physical ECO's incremental route stopped at 1,416 violations after writing its database, and the top was finished and signed off outside the recipe on that database (which the run's record first described as one without the ECO; see its correction): `SIGNOFF FAIL vmac (not signed off): 28 passed; failed: electrical; open: ir` (setup +16.8 ps at SS, hold +4.6 ps at FF), with electrical failing on one pin (`ahb_rdata[19]`, 321.7 ps against 320 ps) and the drop open. That top is not a clean layout: a check_drc of one window of it finds router markers that sign-off's routing check did not report. Flat timing on run 020's final database passes every line, the H-tree layer check (which failed run 019 on 0.58 um) among them. Run 021 (commit 8b390b6) built the top again with the recipe, now with a BUFx8 at the spine's edge driving each north output port: routed to 0 violations, and on the database without the physical ECO sign-off's electrical and slack groups pass (setup +7.1 ps at SS, hold +6.8 ps at FF), while clock-pin slew fails on 7 `u_ahb` shadow registers (72.0 ps at TT against 60 ps), which the physical ECO's leaf split mends but whose incremental route met the router's DRT-1231 stop again; the other groups were not run on it. The best top remains run 019's database, which passes every group but the drop. `make signoff` has not yet run to its end as one command.

## Targets and results

Figures come from the runs in runs/, each record naming its commits. The slice's figures come from run 012 (flow of commit 52a7408, RTL of commit a72a5b4); its sign-off ran again at commit dfab928 and from clean checkouts of commits f7edc7b (run 018) and 1706f52 (run 020, with the release bars passed at commit 748d1a6), with the same figures. The top's come from run 019 (run 018's routed database through the physical ECO and the swaps of commits d30d839, 9a2e6a7 and e78e97d; netlist of the RTL of commit a72a5b4, slice views of run 012), with its sign-off run at commit e78e97d. The sign-off figures are in runs/signoff.csv. Every timing figure rests on the typical-only SRAM views and is an estimate, as are power and drop, which take the banks' power from their Liberty alone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slice +67.5 ps; top +6.9 ps (sign-off), +14.7 ps (flat) | 012, 019 |
| Core clock, hold at SS and FF | met, 10 ps uncertainty | slice +8.0 ps at FF; top +20.0 ps at SS, +4.9 ps at FF (sign-off), +19.0 and +4.0 ps (flat) | 012, 019 |
| Fabric clock | 500 MHz, asynchronous | hclk paths met at every corner in both modes; the crossings group passes | 019 |
| Scan shift | 100 MHz, shift mode | shift mode met at every corner (setup +533.2 ps, hold +4.9 ps); all 33 chains shift clean in simulation | 019 |
| Port budgets | operations 320 ps, load/store 455 ps, status 365 ps, AHB-Lite 900 ps | met; port-register skew 37.1 ps (limit 45.5 ps) | 019 |
| PERM, accumulator read to write-back | at most 7 cycles | 7 cycles; a dependent PERM issues 7 cycles after the one before | bench `test=permute` |
| Crossbar operand, bank read to accumulator write | at most 9 cycles | a PERM on the MAC's row issues 10 cycles after a crossbar MAC, the 9-cycle write and one (the bench measures issue spacing) | bench `test=permute` |
| FIR workload, share of peak | at least 94% | 95.47% (LANES = 4), 96.94% (LANES = 2) | bench `test=fir`, run 017 |
| Slice utilization | 56% | 57.6% routed | 012 |
| Outline | slice at most 11,100 um2, top at most 142,000 um2 | 10,749.5 um2 (103.68 um square), 138,722 um2 (440.64 x 314.82 um) | 012, 019 |
| Channels | at most 10 um | 5.13 to 5.18 um | 019 |
| H-tree | scripted, on M6 and M7 | run 020: 21 of 21 tree nets on M6 and M7 beyond pin access (1,033.5 of 1,048.0 um routed, before the ECOs; the check passes on the final database); run 019 failed it on 0.58 um | 020 |
| Tap arrival spread | at most 15 ps | 9.8 ps at SS, 14.3 ps at FF (flat) | 019 |
| Insertion delay, skew | 600 ps, 100 ps | 583.0 ps, 90.7 ps at SS over both levels' registers (flat) | 019 |
| Hold, slice-to-spine and spine-to-slice | closed | closed: worst +19.9 ps at FF, 0 endpoints failing (flat); every hold check met (sign-off) | 019 |
| Hold buffers | under 10% of cell area | 9.13% of the whole design's standard-cell area | 019 |
| SLVT share | at most 25% of cells | 0.6% of the whole design's cells (1,875 of 310,067) | 019 |
| Slew, capacitance | 320 ps on every pin, Liberty limits | met: worst 309.3 ps at SS; capacitance met | 019 |
| Clock-pin slew | at most 60 ps at TT | 48.7 ps, 0 of 12,828 pins over | 019 |
| Static drop, slice | 1% of 3% | 0.84% | 012 |
| Static drop, top | 2% of 3% | own check (`make ir-top`): 1.13% VDD, 1.26% VSS; sign-off's lumped model: 4.91%, 4.11% | 019 |
| DRC, LVS | clean | pass at both levels (top DRC on 288 sampled windows) | 012, 019 |
| Scan | full scan, chains of at most 2,000 flops | 33 chains (3 in each slice, 8 on clk and 1 on hclk in the spine), longest 1,593 flops; all shift clean in simulation | 012, 018 |
| Clock gating | gated register groups | 311 integrated clock gates: 200 in the slices, 111 in the spine (62 gates and 49 column copies) | 018 |
| Power, FIR workload at TT | reported | slice 59.48 mW, unit 484.4 mW (macros from their Liberty) | 012, 019 |
| Size, slice | about 21,000 cells | 23,444 synthesized, 29,523 routed | 012 |
| Size, spine | about 18,000 cells | 42,192 synthesized, 73,883 routed | 019 |
| Size, unit | about 186,000 cells and 48 macros | 229,744 synthesized, 310,067 routed, 48 macros (doc/plan.rst, Size) | 019 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items; top 99.6% and 99.6%, slice 98.3% and 98.6%; top 96.7% and 100%, slice 100% and 90% | 016, 012 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the reference model, the full RTL with 33 scan chains, the testbench and its sign-off checks at both levels, the LANES = 2 configuration (elaborated and simulated, run 017), the slice from RTL to GDS with a passing sign-off, the top from synthesis to GDS with every sign-off group passing but the drop (runs 018 and 019), its H-tree on M6 and M7 but for 0.58 um, setup and hold at every corner and in flat timing, the hold on every path across the slice boundary, tap spread, insertion delay and skew over both levels, slew on every pin and clock pin, the drop on both rails by the project's own check, the physical ECO on the routed top with incremental routing (run 019), the hand-off views of both levels with their read-back (`make views`, `make views-check`, run 019), the integration notes with the budgets (doc/integration.rst, run 019), and the project's own reset, scan shift, lane-count, freeze, target, drop and flat timing checks.

RTL freeze is declared at commit a72a5b4 (runs/index.rst). The LANES = 2 change made since leaves the LANES = 4 netlist of the top identical to the frozen RTL's and that of the slice equivalent to it (`make freeze-check`, run 017).

Open, each in signoff/pending with its figure and cause (runs 019 to 021):

- The sign-off drop (4.91% and 4.11%) is a fault of the command, which joins each slice's current at one node; `make ir-top` stands in (1.13% and 1.26%). It was tried again with sign-off 1.6d in run 019. While this row stands, the top's sign-off ends in SIGNOFF OPEN, not PASS.
- Clock-pin slew on run 021's top without the physical ECO: 7 of 12,828 clock pins of the `u_ahb` shadow-register leaves read up to 72.0 ps at TT against 60 ps (pending row `vmac:clocks`). The physical ECO's leaf split mends them (run 019), but its incremental route stopped on DRT-1231 in runs 020 and 021; the fix belongs in the tree stage, and why its wide-leaf split leaves these over the limit is not yet read. Run 020's electrical miss (`ahb_rdata[19]`, 321.7 ps) is closed before routing by commit 8b390b6: a BUFx8 at the channel's mouth drives each north output port, and electrical passes on run 021 without any port repeater. Flat timing, whose H-tree layer check failed run 019, passes every line on run 020 (tree script of commit c4852a9).
- `make signoff` chains both levels from a clean checkout to GDS, with the swaps, the physical ECO and the swaps again at the top, the command at each level and the own scripts, at fixed thread counts. In run 020 it took the slice to SIGNOFF PASS and the top through detailed routing, and then failed twice: the physical ECO's route met the router's DRT-1231 stop, retried as designed and stalled at 1,416 violations (mostly M1 and M2 spacing in the spine strip), and the routed ECO's second pass stopped on a false in-session setup figure, which kept the final stage from running. The second cause is fixed (commit 05a709b: the swapping passes warn, and a session that swaps nothing judges; in run 021 the first pass's false -1612.7 ps only warned and the judge passed); the first is not: run 021's physical ECO, with 6 cells and 1,021 nets where run 020's had 46 and 6,419, met DRT-1231 after its second pass too, and its retry was stopped at 2,006 violations after its third pass. Since commit 8b390b6 a failed ECO route no longer replaces 5_route.odb. The run takes more than six hours, longer than six hours. No release has been made, and there is no tag v1.0; the slice alone passes the release bars (run 020).
- One mutant survives at the top (`u_permute.stage_valid[2]` stuck at 1, 96.7% of mutants caught). It changes clock enables only: the outputs matched cycle by cycle over every bench run (run 019). The reset_core case now also resets the core with PERM rows in the permute stages (commit 748d1a6), which no run did before; the mutant passes it too. No test was added that looks inside the design, since sign-off's bench may not.
- LANES = 2 is simulated only: not synthesized, laid out or signed off.

## Use

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog 13, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | model tests, case-file check, lane-count check, four-state reset simulation, the 12 bench runs and the 4 bench runs with LANES = 2 |
| `make ci` | what CI runs: `make test`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with its checks, the scan shift simulation and `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS with the routed ECOs (at the top: swaps, the physical ECO, swaps again), the slice's hand-off views, `signoff run --record` at each level, and the project's own checks |
| `make slice-place`, `make vmac-place` | the flow of each level through detailed placement; later stages are `-cts`, `-grt`, `-route`, `-eco`, `-final`, with `vmac-eco-physical` between the top's swaps, and `slice-views` writes the slice's hand-off views |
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
