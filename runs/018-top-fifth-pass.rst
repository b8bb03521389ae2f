Run 018: the top's fifth pass, with a slew limit on every pin, and the slice from a clean checkout
==================================================================================================

Three things were run: ``make signoff`` from a clean checkout, as far as the slice's sign-off; the
top again from its synthesized netlist with new constraints and a mended routed ECO; and a first
physical ECO on run 016's routed database. Every timing figure rests on the typical-only SRAM
views and is an estimate, as do power and drop.

The slice from a clean checkout
-------------------------------

``make signoff NUM_CORES=10 SIGNOFF_CORES=10`` ran in a fresh clone of commit f7edc7b with no build
folder. The slice went from synthesis to GDS in 25 minutes, its views were written, and its
sign-off ended in ``SIGNOFF PASS vmac_slice: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` (``lock`` is not applicable in a clone outside the project's
folder). The figures that ``--record`` wrote were those already in runs/signoff.csv: the file
was unchanged (setup +67.5 ps, hold +8.0 ps at FF, 23,444 synthesized cells, 10,749.5 um2,
154,654 um of wire, 59.48 mW, drop 0.84% and 0.83%). The run was then stopped before the top's
synthesis, because the top's part (about four hours) would not have ended within the working
session. ``make signoff`` has therefore still not run to its end in one piece.

Causes and fixes
----------------

- Slew at the slices' pins and the ports. The slice's timing views and the ports carry no slew
  limit, so no repair looked at the wires that end there. On run 016's routed database, with a
  320 ps limit put on every pin, the timer read 954 ps at ``scan_out[24]``, 807 ps at
  ``u_slice_4/pi_data[138]`` and 780 ps at ``u_slice_7/ctl_cplx``. The last is flat timing's
  setup miss of run 016 (-4.0 ps): the slice's input buffer behind that pin took 399.5 ps with
  the slow edge. ``constraints/vmac.sdc`` now sets ``set_max_transition 320`` on the design.
- The routed ECO's figures. A session that read the constraints before the parasitics picked
  another reference register for the port budgets than sign-off does (``at_mean_arrival``): on
  run 016 the slack from ``st_ready`` read -2.7 ps there and +0.2 ps with the parasitics read
  first, against sign-off's -0.15 ps. The top's ECO now reads the parasitics first. The ECO's own
  setup figure after its hold rounds is wrong: run 016's read +10.6 ps where a fresh session
  read -2.7 ps, and this run's first pass read -1631.7 ps where the second, in a fresh session,
  read -4.6 ps. The cause is not found. ``make vmac-eco`` now runs the swaps twice, each in a
  session of its own, and each hold swap is undone where a path through the cell falls under the
  setup margin. In this run the first pass's miss was let through by ``|| true`` in the recipe;
  after the run that became ``ECO_INTERIM = 1`` (commit e26c465), under which the first pass only
  warns and a crash still stops the stage. That recipe has not been run.
- Skew over both levels. The first sign-off database missed the 100 ps skew by 0.6 ps on one
  register at the end of its leaf (``u_load/slice_data[234]`` at 592.8 ps at SS, against
  ``u_slice_3/pi_q[119]`` at 492.2 ps). The ECO now swaps the leaf buffers of spine registers later
  than 588 ps at SS to the next faster flavour (``ECO_LATE_CLOCK``, flow/vmac/eco_taps.tcl). Here
  that was one buffer, ``clkbuf_4_5__f_u_load/out_clk_column_2``, from LVT to SLVT.

The top's stages
----------------

From run 016's synthesized netlist (RTL of commit a72a5b4) with the slice views of run 012, flow
of commit 0c125d3 (the late-leaf swap of commit f6662a1 added by running the ECO again on the routed
database): floorplan 1 minute (the bump grid unchanged), placement 10 minutes (158 slew
violations found, 201 buffers), the tree 6 minutes, global route 24 minutes (157 slew
violations, 144 buffers, 1,607 hold buffers; 0 overflow after the extra rounds), detailed route
1 h 26 min on 12 threads, peak 27.7 GB (24,937 violations after the first pass, then 4,084,
2,601, 71, 11, 11 and 0), the ECO 8 minutes, the final stage 7 minutes.

.. list-table:: ECO passes
   :header-rows: 1

   * - Pass
     - What it read
     - Swaps
   * - 1
     - setup +4.5 ps at SS, hold +0.9 ps at FF; tap spread 26.3 ps at SS, 21.9 ps at FF
     - 8 tap rounds (spread 7.6 ps at SS, 13.0 ps at FF); 6 setup swaps; 288 hold swaps
   * - 2 (fresh)
     - setup -4.6 ps at SS, hold +4.5 ps at FF
     - 8 setup swaps; setup +12.7 ps
   * - 3 and 4 (``make vmac-eco`` again, fresh)
     - setup +12.7 ps at SS, hold +4.5 ps at FF; one leaf later than 588 ps
     - 1 leaf buffer to SLVT in pass 3; nothing in pass 4

Sign-off
--------

First database (ECO passes 1 and 2), ``signoff run signoff/vmac.toml -j 10 --record``: ``SIGNOFF
FAIL vmac (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical``. Every
timing check passes (setup +11.1 ps at SS, hold +20.3 ps at SS and +4.5 ps at FF in both modes);
slack fails only because its pending row matched nothing (``nothing fails under the pending row
vmac:slack: remove the row``), and the row is removed. Open:

- electrical: 10 pins over 320 ps at SS, now judged at the ports: ``scan_out[25]`` 752.2 ps,
  ``scan_out[24]`` 627.1 ps, ``scan_out[20]``, ``[19]``, ``[31]``, ``[28]``, ``[2]``,
  ``[32]``, and the SE pins of ``u_ahb/u_fabric/ahb_rdata[19]`` and ``[18]`` (326.2 and 324.7 ps).
  The spine chains end in the scan stitch's output inverters (``scan_out_driver_24`` is an INVx4
  beside ``u_store``'s last chain register), which drive the whole wire to the port.
- clocks: 11 of 12,828 clock pins over 60 ps at TT, worst 71.7 ps at
  ``u_ahb/u_regs/g_shadow[1].shadow_word[23]``.
- ir: the command's lumped slice current (4.91% and 4.11%), unchanged.

Final database (after passes 3 and 4), at commit 149e1ce with the slack row removed: ``SIGNOFF
OPEN vmac (not signed off): 26 passed; open: ir, clocks, electrical``. The timing figures are
those of the first database (setup +11.1 ps at SS, hold +20.3 ps at SS and +4.5 ps at FF, shift
setup +532.4 ps); port-register skew 32.3 ps (limit 45.5 ps); power 484.4 mW at TT on the FIR
run; DRC 0 on 288 sampled windows; the three open groups read as on the first database. The drop
row's 'tool:' reason was tried again here with sign-off 1.6d: the same 4.91% and 4.11% at the
slices' centres. ``make ir-top`` reads 1.13% on VDD and 1.26% on VSS, passing.

Flat timing and own checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First database
     - Final database
   * - Flat setup at SS
     - +16.4 ps (was -4.0 in run 016)
     - +16.4 ps
   * - Flat hold at SS, FF
     - +12.2 ps, +4.0 ps
     - +12.2 ps, +4.0 ps
   * - Boundary hold, worst
     - +48.1 ps at SS, +22.0 ps at FF, 0 failing
     - +48.1 ps at SS, +22.0 ps at FF, 0 failing
   * - Tap spread
     - 7.8 ps at SS, 14.2 ps at FF
     - 7.8 ps at SS, 14.2 ps at FF
   * - Insertion delay, skew at SS
     - 592.8 ps, 100.6 ps (fails by 0.6 ps)
     - 586.0 ps, 93.8 ps
   * - H-tree layers
     - fails: clock_east_out 0.58 um off M6 and M7 (0.52 um on M4) beyond the pin-access window
     - the same
   * - Shift mode at SS (flat)
     - setup +532.4 ps, hold +27.4 ps, skew 36.1 ps
     - the same
   * - Targets
     - pass: hold buffers 9.13%, SLVT 0.6% (1,869 cells), channels 5.13 to 5.18 um, chains at most 1,593 flops
     - pass: the same, SLVT 1,870 cells
   * - Scan shift (simulation)
     - not run
     - pass: 33 chains, longest 1,593 flops, 1,349 s

Physical ECO on run 016's database
----------------------------------

flow/vmac/eco_physical.tcl reads the routed wires' parasitics and mends, at each corner, every
pin over the slew limit less 20 ps by a larger driver of the same function and flavour, or by a
repeater at the far loads where no larger driver serves; clock leaves whose registers read over
55 ps at TT get a copy of their buffer on the same input; and paths into a slice with under
15 ps of setup get a repeater halfway along their longest wire. Only the changed cells are
legalized, their nets' wires are destroyed, and the global and detailed routers take them
anew. On run 016's database, read with the new slew limit, it enlarged 465 drivers, added 229
repeaters and split one leaf (918 cells changed, 1,601 nets). Its detailed route did not keep
to those nets: the first pass took the whole top, with 17,853 violations at 80% after 44 minutes
on 4 threads, and the machine then ran out of memory beside run 018's own detailed route. The
stage stays out of ``make signoff`` (``make vmac-eco-physical``) until it routes only what it
touched.
