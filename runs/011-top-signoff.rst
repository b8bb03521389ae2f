Run 011: the top routed, its GDS and its first full sign-off run
=================================================================

The routed top of run 010 (97.20 um spine; flow of commit 9bbf959 through detailed routing, RTL of commit 2af725c, slice views of run 006) was filled, repaired by the routed-database ECO (Vt swaps only, run 010's record), taken through the flow's final stage and GDS, and signed off with ``signoff run signoff/vmac.toml -j 12 --record`` at commit a48da0a, all checks and both modes (38 minutes; figures in runs/signoff.csv). Every timing figure rests on the typical-only SRAM views and is an estimate.

Result: **not signed off**. 19 groups pass, 11 fail and one (ir) cannot run.

.. code-block:: text

   PASS  lock, size, design, bench, coverage, equiv, crossings, macros, parasitics, corners,
         power, rtl, mutants, exceptions, constrained, sdc, levels, goals
   FAIL  placement    3 of 4    taps: 8 cells on a well with no tap cell: clock_lower_0 at (56.43, 108.81), clock_upper_3 at (383.022, 205.74), ...
   FAIL  structure    5 of 6    unread_input: 41 unread inputs not listed under [[allow]]: ahb_trans[0], op_data[0], op_data[10], ...
   FAIL  grid         5 of 7    connected/VDD, connected/VSS: 24 pins and shapes are cut off: clock_lower_0/VDD, clock_spine_0/VDD, clock_upper_0/VDD, ...
   FAIL  lvs          1 of 3    gds/cells: vmac_slice is not drawn as in its library; the connections were not traced
   FAIL  electrical   1 of 13   slew/func/SS: 553 pins over; worst u_load/u_relay_gate/u_icg_column_2/ENA 0.81 ns (at most 0.32)
                                capacitance/func/SS: 1 pin over; u_load/_1698_/Y 58.35 fF (at most 46.08)
   FAIL  slack        25 of 30  setup/func/SS: -26.4 ps, st_ready to u_store/u_port_gate/u_icg/ENA; 2 of 28,780 endpoints miss
                                hold/func/FF: -8.3 ps, u_load/relay_data[155]$_DFF_P_/QN to u_store/st_data[160]$_DFF_P_/SI; 18 endpoints miss
                                hold/func/TT: -3.0 ps, scan_in[29] to u_ahb/u_regs/g_entry[6].entry_bits[54]$_DFF_P_/SI; 1 endpoint
                                (the same in the shift mode)
   FAIL  gatesim      0 of 24   synth/test=fir and every other test: "vmac_slice: MAC and PERM write the accumulators at one edge" in u_u_slice_6
   ERROR ir           0 of 2    VDD and VSS are not in one piece (see grid)
   FAIL  clocks       14 of 16  slew/func/TT: 68.7 ps (at most 60) at u_load/slice_data[434]$_DFF_P_/CLK; 3 of 12,828 pins
   FAIL  routing      5 of 6    shorts: VDD to VSS on M1 at 57.024 157.680 um
   FAIL  drc          2 of 5    gds/cells as in lvs; M6.W.2 (M6 wider than 640 nm) 584 markers; V7.M7.EN.1 79 markers

Figures of the run: die 138,722 um2, core 133,543 um2, wire 1,195,870 um, power 482.5 mW (FIR workload), setup -26.4 ps at SS, hold -8.3 ps at FF, 58,740 timed endpoints.

What the failures come from, as far as read:

- taps, connected, shorts and ir share one cause: the H-tree script placed its 12 tap buffers on the row grid but not on rows. The 8 slice taps sat 0.54 um outside the first and last rows, with no rail under their supply pins, and the 4 spine taps lay in R0 on MX rows, so their rails crossed the row's rails (the short at 57.024 157.680 um is clock_spine_0). The flow's own final report saw the same (PSM-0039 on the 12 buffers, then PSM-0069, which stopped the stage's report). flow/vmac/clock.tcl now puts each buffer on the nearest row that spans it, in that row's orientation, and stops if no row holds it (FLW-0737). A tree stage with the change (from run 010's placement, 4 threads, 14 minutes) placed all 12 on rows in the rows' orientation; its clock figures are those of run 010 (spine 503.1 to 621.5 ps at SS, slice registers 517.1 ps; 6,963 hold buffers). That tree has not been routed.
- electrical: the worst slews are on the enables of the spine clock gates' column copies, whose enable nets the tree stage made after placement repair (a gate and its copies share one enable net across the strip); the stage's later repair did not buffer them. Not yet mended.
- slack: the two setup misses end on a clock gate's enable (st_ready to u_store/u_port_gate/u_icg/ENA); the hold misses are scan-in paths between spine registers. Vt swaps alone could not close them (run 010's ECO record).
- gatesim: the synthesised top fails an assertion of the slice model in copy 6 on every test; RTL simulation of the same tests passes (bench, 16 of 16). Not yet read.
- lvs and drc gds/cells: the slice drawn in the top's GDS differs from the slice in the library that the top reads. Not yet read; the slice's own sign-off (run 006) passed LVS.
- drc M6.W.2 and V7.M7.EN.1: markers in the top's own layout, on M6 and at V7 near the centre. Not yet read.
- structure unread_input: 41 inputs that the top reads nowhere (AHB transfer bit 0, operand bits) are not listed with a reason.
