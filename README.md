# Nellore-VMAC

Nellore-VMAC is the vector multiply-accumulate unit of a baseband DSP core, in the ASAP7 kit at 1.1 GHz. Eight placed copies of one hardened slice, `vmac_slice`, sit in two rows of four around a spine of flat logic in the top, `vmac`. Each slice has four Q15 multipliers (four real lanes or one complex lane), two 256x64 vector banks and four 32x46 accumulator banks, so the unit holds 48 SRAM macros. The spine holds the operand crossbar, three cross-slice permute levels with an 8-entry pattern table, the block-exponent reduction, the issue sequencer and the AHB-Lite registers. Peak throughput is 32 real or 8 complex MACs a cycle.

![Routed slice](runs/slice_routed.png)

The routed slice (103.68 um square): vector banks in the north corners, accumulator banks below them with extra M5 straps over their columns, signal pins on the south edge toward the spine. The placed top with the 97.20 um spine (run 010) is in runs/vmac_placed_97.png, and with the 86.40 um spine (run 008) in runs/vmac_placed_86.png.

The design is **not signed off**. The hardened slice is: its full sign-off run (run 006) ends in SIGNOFF PASS. The top is routed with the 97.20 um spine (die 440.64 x 314.82 um): global routing ends clean after 11 rounds and detailed routing with 0 violations after seven passes (run 010). Its first full sign-off run on the routed GDS (run 011, commit a48da0a) passes 19 groups and fails 11: the H-tree's 12 tap buffers lay off the rows or in the wrong orientation (cut-off supplies, one VDD-VSS short, no drop analysis), setup at SS -26.4 ps and hold at FF -8.3 ps after Vt swaps, enable slews of the cloned clock gates, the gate-level simulation of the synthesised top, the slice's cells in the top's GDS, and M6 width and V7 enclosure markers. The tree script now places the buffers on rows (run 011 record); the top has not been routed again with it.

## Targets and results

Figures are from the runs in runs/, each record naming its commits. The slice's figures come from run 006 (flow of commit 296fc3f, RTL of commit 0629aa1, sign-off record runs/signoff.csv); the top's from runs 007 to 011 (flow of commits 5265567, 7cf94de, f3c4ad0 and 9bbf959, RTL of commit 2af725c; run 011 is the sign-off run at commit a48da0a, the others the flow's figures). Every timing figure rests on the typical-only SRAM views and is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| FIR workload, share of peak | at least 94% | 95.47% | bench `test=fir` |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, both levels |
| Line and branch coverage | at least 90% | top 99.6% and 99.6%; slice 98.3% and 98.5% | runs 001, 006 |
| Mutants caught (all, control) | 85%, 70% | top 93.3%, 90.0%; slice 100%, 90% | runs 001, 006 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | run 006 |
| Slice setup at SS, hold at FF, extracted | met | +76.5 ps, +0.5 ps | run 006 |
| Slice DRC, LVS | clean | 0 markers beyond stock, pass | run 006 |
| Slice static drop | 1% | 0.81% | run 006 |
| Slice clock latency, skew, clock-pin slew | 600 ps, 100 ps, 60 ps | 251 ps, 33.4 ps, 26.1 ps | run 006 |
| Top setup at SS, hold at FF | met | -26.4 ps, -8.3 ps (sign-off, routed, after Vt swaps) | run 011 |
| Top sign-off | SIGNOFF PASS | fails: 19 groups pass, 11 fail, ir cannot run | run 011 |
| Top routing | clean | 0 router violations; sign-off: 1 short, 584 M6.W.2, 79 V7.M7.EN.1 | runs 010, 011 |
| Top global-route overflow | none | 0 after 11 rounds with the 97.20 um spine; 1 after 30 with 86.40 um; 3,858 after 5 with 72.36 um | runs 010, 008, 007 |
| Slice utilization | 56% | 57.8% routed | run 006 |
| Die outline | from the slice outline, spine and channels | 440.64 x 314.82 um (0.139 mm2) with a 97.20 um spine | doc/plan.rst |
| Channels | at most 10 um | 5.13 to 5.18 um | run 010 |
| Scan chains | at most 2,000 flops | slice 1,338; spine clk 1,593, hclk 91; all 33 shift clean | runs 006, 010 |
| SLVT share | at most 25% of cells | 0.7% of the whole design's cells after the top's tree | run 007 |
| Hold buffers | under 10% of cell area | 7.44% of the whole design after the top's tree | run 007 |
| Clock tap spread | at most 15 ps | about 5 ps (flow, at the tree); not measured extracted | run 007 |
| Insertion delay, skew, whole design | 600 ps, 100 ps | spine 503 to 622 ps, slices 517 ps (flow, at the tree; over the limit) | run 010 |
| Hold on slice-to-spine paths | closed | open (flat timing needs the routed top) | |
| Top static drop | 2% | not run: the supplies are not in one piece (off-row tap buffers) | run 011 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the reference model, the full RTL with 33 scan chains, the testbench and its sign-off checks at both levels, the slice from RTL to GDS and hand-off views with a passing sign-off (run 006), the top's H-tree, gate copies and latency balance, its global and detailed route (clean with the 97.20 um spine, run 010), its GDS and a first full sign-off run in both modes (run 011, failing), the routed-database ECO stage (its hold swaps ran on the slice; its setup pass ran on a copy of the routed slice and on the routed top, run 010), and the project's own reset, scan shift (both levels), lane-count and target checks. `make signoff` chains both levels from a clean checkout to GDS, the command at each level and the own scripts; its stages have been run one by one, not yet as one run. RTL freeze is not declared: the top's sign-off run (run 011) still has a gate-level simulation failure and unread inputs that have not been read, and these may call for RTL changes.

Open: the top's closure. A new route with the fixed tree script (about 4 hours 15 minutes from the tree on 14 threads), then the setup and hold misses (a sizing and buffering ECO; Vt swaps alone left -26.4 ps and -8.3 ps), the slews on the cloned clock gates' enable nets, the gate-level simulation failure, the slice cells in the top's GDS, the M6 width and V7 enclosure markers, the 41 unread inputs, and then flat timing with the tap spread and flat hold, and the top's static drop; a simulation at LANES = 2; and the locked cell limits, which plan twice the requirements' figures. The H-tree's nets route within the top's clock layer range, M4 to M7, rather than on M6 and M7 alone, since the global router has no layer range of its own for a net. Each open target stands in signoff/pending with its figure.

## Use

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog 13, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | model tests, case-file check, lane-count check, four-state reset simulation and the 12 bench runs |
| `make ci` | what CI runs: `make test`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with its checks, the scan shift simulation and `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS with the hold ECO, the slice's hand-off views, `signoff run --record` at each level, and the project's own checks |
| `make slice-place`, `make vmac-place` | the flow of each level through detailed placement; later stages are `-cts`, `-grt`, `-route`, `-eco`, `-final`, and `slice-views` writes the slice's hand-off views |
| `make vmac-cuts`, `make vmac-bumps`, `make vmac-grt-guides` | the top's global-route overflow by column cut; the bump feed points for sign-off's drop analysis (signoff/vmac_bumps.toml); a failed global route's guides handed to the detailed router |
| `make scan-shift-slice`, `make scan-shift-top`, `make targets-slice`, `make targets-top`, `make flat-timing` | the project's own checks on the built databases |
| `make model-test`, `make bench`, `make cases` | parts of `make test`; `make cases` regenerates tests/cases/ from the model |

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
