Runs
====

Each row is a run that decided something. Timing is at SS for setup and at FF for hold, and rests on the typical-only SRAM views, so every timing figure is an estimate. Records are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - 001-bench-coverage-mutants
     - top
     - RTL, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - 002-slice-placed
     - slice
     - detailed placement
     - +132.5 ps
     - 0
     - -5.6 ps (before the tree)
     -
     -
     - 3,636 um2
   * - 003-top-spine-height (48.06 um)
     - top
     - global route
     - -10.6 ps
     - -490 ps
     -
     - 68,616
     -
     -
   * - 003-top-spine-height (64.26 um)
     - top
     - global route
     - -4.3 ps
     - -56 ps
     -
     - 10,462
     -
     -
   * - 003-top-spine-height (72.36 um)
     - top
     - global route
     - +0.1 ps
     - 0
     - -2.1 ps (before the tree)
     - 1,844
     -
     - 7,979 um2 spine
   * - 003-top-spine-height (final, hand-off views)
     - top
     - global route
     - +3.7 ps
     - 0
     - -14.9 ps (before the tree)
     - 1,890
     -
     - 7,894 um2 spine
   * - 004-slice-routed
     - slice
     - GDS
     - +58.1 ps (flow)
     - 0
     - +1.1 ps (flow)
     - 0
     - 0
     - 4,095 um2
   * - 005-slice-signoff
     - slice
     - full sign-off, FAIL (4 checks)
     - +60.3 ps
     - 0
     - +2.1 ps
     -
     - 0
     - 4,095 um2
   * - 006-slice-second-pass
     - slice
     - full sign-off after the hold ECO
     - +76.5 ps
     - 0
     - +0.5 ps
     - 0
     - 0
     - 4,103 um2
   * - 007-top-clock-tree (72.36 um)
     - top
     - clock tree; global route stopped
     - -11.3 ps (flow)
     - -11.3 ps
     - +7.1 ps (flow)
     - 3,858 after 5 rounds
     -
     -
   * - 008-top-wider-spine (86.40 um)
     - top
     - clock tree; global route
     - +3.1 ps (flow)
     - 0
     - +4.5 ps (flow)
     - 1 after 30 rounds
     -
     -
   * - 009-top-route-86 (86.40 um)
     - top
     - detailed route, first pass (stopped in the second)
     - 
     - 
     - 
     - 1 (global route)
     - 31,695 router violations after the first pass
     -
   * - 010-top-spine-97 (97.20 um)
     - top
     - detailed route (seven passes, 0 violations), ECO
     - -76.5 ps (flow, global route)
     - -1,435 ps
     - -14.7 ps (flow, global route)
     - 0 after 11 rounds
     - 24,573 router violations after the first pass, 0 after the seventh
     -
   * - 011-top-signoff
     - top
     - GDS, full sign-off (fails)
     - -26.4 ps
     - -51.7 ps
     - -8.3 ps
     -
     - 584 M6.W.2, 79 V7.M7.EN.1, 1 short
     - 
   * - 012-slice-rebuild
     - slice
     - rebuilt from synthesis, full sign-off, PASS
     - +67.5 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 4,083 um2
   * - 013-top-second-pass
     - top
     - rebuilt from synthesis, routed (0 violations, 1 h 17 min), ECO, GDS, full sign-off (fails in 4 groups)
     - -0.9 ps
     - -0.9 ps
     - -1.6 ps
     - 0 after 10 rounds
     - 0 (sampled windows); 22,826 router violations after the first pass, 0 after the eighth
     - 9,406 um2 spine
   * - 014-top-third-pass
     - top
     - from the tree of run 013's placement: routed (0 violations, 1 h 14 min), ECO with tap balance, GDS, full sign-off (fails in 5 groups)
     - -1.2 ps
     - -1.2 ps
     - -9.0 ps
     - 0 after 9 extra rounds
     - 0 (sampled windows); 22,559 router violations after the first pass, 0 after the eighth
     - 9,331 um2 spine
   * - 015-top-views
     - top
     - hand-off views from run 014's database, read back; Liberty port timing within 0.01 ps of the routed netlist at the inputs
     -
     -
     -
     -
     -
     -
   * - 016-top-fourth-pass
     - top
     - from synthesis: new grid and bump grids, floorplan to routed (0 violations, 1 h 24 min), ECO, GDS, full sign-off (24 groups pass; slack, electrical, clocks and the lumped drop open)
     - -0.15 ps
     - -0.15 ps
     - +5.3 ps
     - 0 after 10 extra rounds
     - 0 (sampled windows); 24,483 router violations after the first pass, 0 after the seventh
     - 10,134 um2 spine
   * - 017-lanes-two
     - both
     - RTL bench with LANES = 2 (4 runs pass, FIR 96.94%); synthesis of both levels at LANES = 4 against the freeze
     -
     -
     -
     -
     -
     -
   * - 018-top-fifth-pass
     - both
     - slice: ``make signoff`` from a clean checkout as far as the slice's sign-off (SIGNOFF PASS, figures as run 012); top: from synthesis with a 320 ps slew limit on every pin, routed (0 violations, 1 h 26 min), ECO in fresh sessions with a late-leaf swap, GDS, full sign-off (setup, hold and flat timing closed; electrical at the scan outputs, clock-pin slew and the lumped drop open); physical ECO tried on run 016
     - +11.1 ps
     - 0
     - +4.5 ps
     - 0 after the extra rounds
     - 0 (sampled windows); 24,937 router violations after the first pass, 0 after the seventh
     - 10,340 um2 spine
   * - 019-top-physical-eco
     - top
     - physical ECO on run 018's routed top (26 port repeaters, 4 split clock leaves, 6,172 nets routed again, 0 violations), tap balance by the larger spread, late-leaf swap up the tree, GDS, views, full sign-off (SIGNOFF OPEN, only the lumped drop open); flat timing fails only the H-tree layer check
     - +6.9 ps
     - 0
     - +4.9 ps
     - 0 after the extra rounds
     - 0 (sampled windows); 13,986 router violations after the ECO's first pass, 0 after the sixth
     - 10,346 um2 spine
   * - 020-clean-checkout
     - both
     - ``make signoff`` from a clean checkout of commit 1706f52: slice to GDS and SIGNOFF PASS (figures as run 012, release bars passed); top synthesized, placed, tree, global route (0 overflow), routed (0 violations, 1 h 59 min) with the H-tree on M6 and M7; the physical ECO's route stopped at 1,416 violations and the routed ECO's second pass on a false in-session figure; final stage and sign-off outside the recipe on the ECO's unfinished route, which the ECO had written before it stopped (electrical fails on one pin, drop open; the record's correction); flat timing passes every line, the H-tree check among them
     - +16.8 ps
     - 0
     - +4.6 ps
     - 0 after the extra rounds
     - 0 (sampled windows); 25,024 router violations after the first pass, 0 after the seventh
     - 10,337 um2 spine
   * - 021-north-port-drivers
     - top
     - top from synthesis with ``make signoff``'s recipe (commit 8b390b6, run 020's slice): BUFx8 drivers at the spine's edge for the north output ports, global route 0 overflow, routed (0 violations, 1 h 27 min); port nets renamed after the scan shift found a name clash (commit 52a5f58); the routed ECO's judging session passed in the recipe; the physical ECO (6 cells, 1,021 nets) met DRT-1231 and was stopped in its retry; without it, final stage and four sign-off groups: electrical and slack pass, clock-pin slew fails on 7 pins (72.0 ps at TT)
     - +7.1 ps
     - 0
     - +6.8 ps
     - 0 after the extra rounds
     - not run; 24,830 router violations after the first pass, 0 after the seventh
     -
   * - 022-recipe-clones
     - both
     - ``make signoff``'s steps at commit 20ac5cf in two clean clones (the top on run 020's slice, identical to the one built beside it): slice SIGNOFF PASS; top from synthesis, leaves split with their buffer's span (36), global route 0 overflow, routed (0 violations, 1 h 53 min), swaps, final stage without the physical ECO; sign-off: 26 groups pass, drop passes (0.49% and 0.48%), clocks open on one pin (66.0 ps at TT), levels passes once the slice's run is in the folder; own checks pass but flat timing's H-tree layer check (root net 10.66 um off M6 and M7); a third physical ECO attempt met DRT-1231
     - +10.9 ps
     - 0
     - +2.7 ps
     - 0 after the extra rounds
     - 0 (sign-off deck); 25,199 router violations after the first pass, 0 after the seventh
     - 10,346 um2 spine
   * - 023-make-signoff
     - both
     - one ``make signoff`` from a clean checkout of commit 11f8eaf (4 h 38 min): slice SIGNOFF PASS (and its release run); top from synthesis, global route 0 overflow, routed (0 violations, 1 h 21 min), swaps, final stage; sign-off: every group passes but the drop, which reads 4.91% and 4.11% with each slice's current at one node (tool row vmac:ir back; run 022's pass had no slice current) and clocks on a stale pending row; clock-pin slew closed (worst 41.1 ps), H-tree layers pass; own checks pass but flat timing's tap spread at FF (16.3 ps); release runs at commit 800236b: slice SIGNOFF PASS (29 passed), top SIGNOFF FAIL on ir alone (29 passed), release 1.0 (tag v1.0)
     - +5.1 ps
     - 0
     - +4.3 ps
     - 0 after the extra rounds
     - 0 (sign-off deck); 17,448 router violations after the first pass, 0 after the ninth
     - 10,327 um2 spine
   * - 024-tap-balance
     - top
     - the routed ECO and final stage of commit 1356a77 (ties broken in the tap balance) on run 023's routed database: flat timing passes in every mode and corner (tap spread 6.9 ps at SS, 12.2 ps at FF); sign-off SIGNOFF OPEN, 27 passed, open only on the tool row vmac:ir; targets-top passes
     - +5.1 ps
     - 0
     - +5.4 ps
     - run 023's route
     - 0 (sign-off deck)
     - 10,327 um2 spine
   * - 025-three-repairs
     - both
     - both levels laid out again with hold rule 9, the banks' check derate in the slice's constraints and ``scan_en`` timed in the shift mode, with ``make signoff``'s steps on the inputs of commit 157348f: slice SIGNOFF PASS (28 passed, hold +0.9 ps at FF); top global route 0 overflow, routed (0 violations, 1 h 37 min), swaps, final stage; sign-off at commit e090632 SIGNOFF OPEN, 28 passed, open only on the tool row vmac:ir; flat timing passes every line (tap spread 6.3 and 10.7 ps, ``scan_en`` into the slices); views, targets, drop, scan shift and reset checks pass
     - +7.4 ps
     - 0
     - +7.0 ps
     - 0 after the extra rounds
     - 0 (sign-off deck); 24,778 router violations after the first pass, 0 after the seventh
     - 10,344 um2 spine

RTL freeze
----------

RTL freeze is declared at commit a72a5b4, the RTL of runs 012, 013 and 014. The top's misses that run 014 leaves are physical: one setup endpoint at a clock gate's enable, which an SLVT gate closed on the gate's column copy, and hold, slew, clock-slew and drop misses that need buffers, wires or metal. An RTL change from here needs a reason from a report, a review or a failing test, written in its commit message.

Commits c9ce03c and f3da5f5 add ``LANES`` = 2 after the freeze, which the requirements accept and the review's finding DR-5 asks to run. The four-lane netlists of both levels stay identical or equivalent to the frozen RTL's (run 017, ``make freeze-check``).

Commit a208dca changes the spine's sequencer after the freeze, with the failing block-exponent sequences of the bench case ``test=permute`` as its reason (hold rule 9 of the plan). The freeze moves to that commit, which ``make freeze-check`` now compares with. The slice's RTL is unchanged since a72a5b4.
