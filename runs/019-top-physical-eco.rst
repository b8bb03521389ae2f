Run 019: the physical ECO on run 018's routed top
=================================================

Run 018's final database was taken through the physical ECO, routed again only where it
changed, and then through the swaps, the final stage and sign-off. Flow of commits d30d839 (the
ECO), 9a2e6a7 (the tap balance) and e78e97d (the late-leaf swap), netlist and placement of run 018, slice views of run
012. Every timing figure rests on the typical-only SRAM views and is an estimate, as do power
and drop.

Causes and fixes
----------------

- Slew at the scan outputs. The north ports sit over the 5 um channels between the upper slices,
  so each port's wire runs from its driver in the spine to a channel's mouth and then about
  110 um up the channel. The router had laid several of them on M3: ``scan_out[19]`` ran 200 um
  on M3 from one BUFx16f (451.7 ps at SS), and ``scan_out[25]`` 160 um on M3 and 104 um on M4
  along the north edge from an INVx4 (752.2 ps). The ECO now puts repeaters (BUFx8, LVT) at most
  80 um apart from the driver to the mouth of the port's channel. The port keeps its net.
- Slew on the scan enable. The driver of ``u_ahb/u_fabric/ahb_rdata[19]``'s enable reached only
  309.6 ps as a BUFx24, against the ECO's target of 300 ps, so a repeater now drives the 53 loads
  over the target.
- Clock-pin slew at TT. The two leaves behind the ``u_ahb`` shadow gates (11 and 12 registers)
  read up to 71.7 ps. The ECO splits each leaf with a copy of its buffer on the same input and
  moves half of the registers to it. Two more leaves over the 55 ps target were split too.
- Pin access in the ECO's route. The first attempt stopped 17 minutes into the router's first
  pass with ``[ERROR DRT-1231] Pin u_store/g_entry\[2\].beat\[366\]$_DFF_P_/D does not have
  access point``, a register in the row beside a new clock buffer whose net the ECO had not
  touched. The router takes pin access only for the nets it routes, and it had ripped that one
  up. The nets of every cell within 3 um of a changed cell are now routed again as well, and a
  pin that still stops the router has its net's wire destroyed before the route runs again.
- Tap spread over both levels. After the ECO, flat timing read 15.1 ps at FF against the 15 ps
  limit (14.2 ps in run 018): ``clock_spine_2/Y`` arrived 1.3 ps earlier. The tap balance
  minimized the sum of the spreads at SS and FF, which kept 13.8 ps at FF against 7.5 ps at SS;
  it now minimizes the larger of the two, and swapped ``clock_spine_2`` from LVT to RVT (10.9 ps
  at SS, 13.1 ps at FF in the ECO's own figures).
- Skew over both levels. That swap made column 2's spine registers 6.7 ps later at SS, and flat
  timing read 593.8 ps of insertion delay and 101.5 ps of skew. The late-leaf swap had found the
  register (``clkbuf_4_5__f_u_load/out_clk_column_2``'s leaf) but its buffer was already SLVT
  from run 018. The swap now goes up the tree to the first buffer or gate with a faster flavour
  (``clkbuf_3_2_0_u_load/out_clk_column_2``, one level up, LVT to SLVT), and its limit went from
  588 to 580 ps, which took three ``u_store`` leaves as well.

The ECO's stages
----------------

The ECO changed 47 cells: 26 port repeaters on 13 ports (``scan_out[25]``, ``[24]``, ``[20]``,
``[19]``, ``[31]``, ``[28]``, ``[2]``, ``[32]``, ``[18]``, ``[29]``, ``[30]``, ``ahb_rdata[28]``
and ``ahb_readyout``, each over 300 ps at SS), one repeater and two larger drivers on data pins,
and 4 split clock leaves. 6,172 nets were routed again, 6,101 of them beside a changed cell. On
12 threads the detailed route took 1 h 24 min (peak 28.7 GB) and left 13,986, 1,419, 1,116, 10,
2 and 0 violations after its passes. The swaps then ran twice in fresh sessions (setup +10.6 ps
at SS, hold +4.9 ps at FF in the ECO's figures, 30 hold swaps), and again after the tap balance
was changed.

Sign-off
--------

First database, ``signoff run signoff/vmac.toml -j 10 --record``: ``SIGNOFF FAIL vmac (not
signed off): 26 passed; failed: clocks, electrical; open: ir``. Electrical and clocks pass every
item and fail only on their pending rows (``nothing fails under the pending row vmac:electrical:
remove the row``), which are removed. Every slew is under 320 ps (worst 309.3 ps at
``u_store/_15352_/B2`` at SS), every clock pin under 60 ps at TT (worst 48.7 ps), and the port
registers' skew is 32.3 ps (limit 45.5 ps). Setup +12.3 ps at SS, hold +20.1 ps at SS and
+4.9 ps at FF, shift setup +533.2 ps; 484.4 mW on the FIR run at TT; DRC 0 on 288 sampled windows
(44 minutes); routing 0 violations, 0 opens of 76,510 nets. The drop row's 'tool:' reason was
tried again: the same 4.91% and 4.11% at the slices' centres.

Final database (swaps again with the new tap balance and late-leaf swap), at commit e78e97d with
the two rows removed: ``SIGNOFF OPEN vmac (not signed off): 28 passed; open: ir``. Setup +6.9 ps
at SS, hold +20.0 ps at SS and +4.9 ps at FF, shift setup +533.2 ps; port-register skew 37.1 ps
(limit 45.5 ps); worst slew 309.3 ps at SS, worst clock-pin slew 48.7 ps at TT; 484.4 mW; DRC 0
on 288 sampled windows; 73,883 placed cells in the spine. The only open group is the drop, whose
pending row is a fault of the command. An intermediate database between the two (the tap swap
alone) was not signed off: its sign-off was stopped once flat timing had failed its skew.

Flat timing and own checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 018
     - First database
     - Final database
   * - Flat setup at SS
     - +16.4 ps
     - +14.7 ps
     - +14.7 ps
   * - Flat hold at SS, FF
     - +12.2 ps, +4.0 ps
     - +12.0 ps, +4.0 ps
     - +19.0 ps, +4.0 ps
   * - Boundary hold, worst
     - +48.1 ps at SS, +22.0 ps at FF
     - +48.6 ps at SS, +22.8 ps at FF
     - +40.3 ps at SS, +19.9 ps at FF
   * - Tap spread at SS, FF
     - 7.8 ps, 14.2 ps
     - 7.6 ps, 15.1 ps (fails)
     - 9.8 ps, 14.3 ps
   * - Insertion delay, skew at SS
     - 586.0 ps, 93.8 ps
     - 586.5 ps, 94.2 ps
     - 583.0 ps, 90.7 ps
   * - H-tree layers
     - fails on 0.58 um of clock_east_out
     - the same
     - the same
   * - Targets
     - pass
     - pass: hold buffers 9.13%, SLVT 0.6% (1,870 of 310,067 cells)
     - pass: hold buffers 9.13%, SLVT 0.6% (1,875 cells)
   * - Scan shift (simulation)
     - pass
     - pass: 33 chains, 1,825 s
     - pass: 33 chains, 1,454 s
   * - ``make ir-top``
     - 1.13%, 1.26%
     - 1.13%, 1.26%
     - 1.13%, 1.26%
   * - ``make views``, ``make views-check``
     - not run
     - pass at SS, TT and FF
     - pass at SS, TT and FF (input setup and hold within 0.01 ps, clock to output up to 28.2 ps late at SS)

The H-tree layer check is unchanged, since this run keeps run 018's tree. Its cause is the tree
script's placement: ``clock_east_middle`` stood two rows above ``clock_column_2`` at the same x,
and its via stack to M6 took the tracks over the column buffer's input, so that input's wire
stepped 1.16 um along M4. Commit c4852a9 sets each middle buffer 4 um outward along its branch
(161.244 and 278.154 um, read on run 018's placement), which keeps every root-to-tap path the
same length. It takes effect from the tree stage and has not been routed.

The mutant that survives at the top
-----------------------------------

``u_permute.stage_valid[2]`` stuck at 1 still survives (96.7% of all mutants, 100% of control).
A probe bench in a scratch folder compared a hash of every output on ``clk`` and ``hclk``, cycle
by cycle, between the RTL and the mutant over the 12 bench runs and one extra case that resets
the core four times during a stream of PERMs: they matched on all 13. The stuck bit makes the
permute's row and result registers load in every cycle, and outside a reset they only load the
values they already hold. After a core reset that cuts a PERM in flight, the slices' ``pi_data``
changed 32 times outside a PERM's result cycle on the mutant and never on the RTL, but no output
differs, since the next PERM writes over the stale value before a slice takes it. The mutant
changes clock enables only, and sign-off's two proof attempts for it stopped at their limits. No
test was added: sign-off's bench may not refer inside the design, and its mutants check
simulates a flattened copy in which the slices' pins do not keep their names. The probe also
showed that no ``reset_core`` run resets the core while a PERM is between slice and spine.
