Nellore-VMAC integration notes
==============================

Nellore-VMAC is delivered as one hard block, ``vmac``, with eight copies of the hardened slice ``vmac_slice`` inside it and the spine as flat logic between them. This note tells you how to place the block, what the chip around it must provide, and what the block assumes. The ports and their behaviour are specified in the Nellore-VMAC interface, and the structure in the Nellore-VMAC plan. The design is not signed off (see the README), and the figures below come from the routed database of run 019 and the slice of run 012.

Views
-----

``make views`` writes the block's views from a routed database, after ``make signoff`` has built it. ``VIEWS_DB`` names the database folder (default build/flow/vmac/results/asap7/vmac/base) and ``VIEWS_OUT`` the output folder (default build/views/vmac). Each corner is written in an OpenROAD session of its own, since the timing model takes the clock to output of whichever corner is loaded. ``make views-check`` reads every view back and compares the Liberty views' port timing with the routed netlist's (runs/015-top-views.rst).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vmac.gds``
     - layout with the eight slices merged in
   * - ``vmac.lef``
     - abstract: signal pins on the west and north edges, M1 to M7 obstructed, supply pins on the M8 and M9 straps
   * - ``vmac_slow.lib``, ``vmac_typical.lib``, ``vmac_fast.lib``
     - timing models at SS, TT and FF, functional mode
   * - ``vmac.v``, ``vmac_slice.v``
     - netlist of the top, with the slice's netlist beside it
   * - ``vmac_slow.spef``, ``vmac_typical.spef``, ``vmac_fast.spef``
     - parasitics of the top's nets (the slice's SPEF is among the slice's views)
   * - ``vmac_func_CORNER.sdc``, ``vmac_shift_CORNER.sdc``
     - constraints of each mode as the ports see them, for each corner
   * - ``vmac_CORNER.latency``
     - mean clock latency of the registers of ``clk`` and ``hclk``

The timing models are nominal. write_timing_model sets derates aside, so you apply your own on-chip variation to the block's arcs. Setup and hold at the inputs match the routed netlist within 0.01 ps. A Liberty arc holds one delay, so each clock to output arc is the latest path, and it reads later than the routed path by up to 28 ps at SS, since the writer counts the 10 fF port load twice. Hold at the block's receivers therefore reads optimistic on the Liberty model by the spread between the earliest and latest clock to output (up to 53 ps at SS). Check hold on the block's outputs with the netlist and SPEF.

The block's constraints count every port budget from a register near the mean clock arrival. In the port constraints each delay is moved to count from the clock edge at the block's pin instead, by that register's arrival at the corner (late for maximum and early for minimum delays). Load the one that matches the corner you time.

Placement
---------

The outline is 440.64 x 314.82 um. Core interfaces (``clk``, ``rst_n``, ``op_*``, ``ld_*``, ``st_*``, ``status_*``) lie on the west edge, on M4 and M6, with ``clk`` on M6. Fabric and scan ports (``hclk``, ``hresetn``, ``ahb_*``, ``scan_*``) lie on the north edge, on M5 and M7. The west edge carries 1,136 pins and the north edge 155.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - west, north to south
     - load and store words of slices 0 to 3 (``ld_data`` and ``st_data`` bits interleaved, high bits first), ``op_data``, ``op_valid`` and the other handshakes, ``clk`` and ``rst_n`` at the spine's centre line, ``st_valid``, ``st_ready`` and ``status_exp``, then the words of slices 7 to 4
   * - north, west to east
     - scan ports of columns 0 and 1 over the channels west of them, the fabric ports and spine chains (24 to 32) over the centre channel, scan ports of columns 2 and 3 over the channels east of them

Place the block in R0, or mirrored (MX, MY or R180) where the core lies on another side. Never rotate it by 90 degrees, since its M8 straps run horizontally and its M9 straps vertically, like the kit's preferred directions.

The abstract obstructs M1 to M7 over the whole outline, so route no chip signal over the block below M8. On M8 and M9 the block holds only its supply straps, and the abstract obstructs nothing else there. You may cross the block on M8 and M9 between the straps, and nothing is reserved above M9.

Supply
------

The supply pins are the top straps of the block's grid. Land your grid on them with via stacks at every crossing, and keep the bumps on the grid that the drop analysis assumed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width, pitch
     - Extent
   * - M8
     - 42 VDD and 43 VSS, horizontal
     - 1.8 um, one pair every 7.2 um
     - full width
   * - M9
     - 76 VDD and 76 VSS, vertical
     - 1.8 um, one pair every 5.76 um
     - full height

The drop analysis assumes bumps on a 50 um grid for each rail, the VSS grid offset from the VDD grid by half a pitch in both axes and both placed symmetrically on the block: VDD at (7.82 + 50i, 19.91 + 50j) um and VSS at (32.82 + 50i, 44.91 + 50j) um from the block's lower left corner, 54 bumps each. Each bump is a 16 um pad that feeds every M9 strap of its rail under it at three points. flow/vmac/bumps.tcl writes these points (``make vmac-bumps``) into signoff/vmac_bumps.toml, which sign-off and the project's own drop check (scripts/ir_top.tcl, ``make ir-top``) read. Each rail's worst drop lies at the corner of the block farthest from its bumps, where a slice corner meets the edge, so a bump grid placed otherwise changes the figures below. The static drop limit of 3% per rail is shared as 1% in the slice and 2% at the top, since the two drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - slice drop, limit 1%
     - 0.84%
     - 012
   * - top drop, limit 2%, own check
     - 1.13% VDD, 1.26% VSS
     - 023
   * - top drop, sign-off (each slice's current at one node in its middle)
     - 4.91% VDD, 4.11% VSS
     - 023
   * - power of one slice, FIR workload, TT
     - 59.48 mW
     - 012
   * - power of the block, FIR workload, TT
     - 484.4 mW (spine 8.55 mW, slices 475.8 mW)
     - 023

Each rail's worst drop lies at a die corner, at the corner of a slice. A bump pitch or pad size other than the one above changes these figures.

Clocks
------

``clk`` runs at 1.1 GHz and ``hclk`` at 500 MHz, asynchronous to each other. Every crossing between them is inside the block. From the ``clk`` pin a trunk of three buffers runs along the spine's centre line to the H-tree's root buffer, ``clock_root``, at the centre of the die. The tree branches to a node at each column centre, and from each node to the clock pins of the column's two slices and to one spine tap. The tree is a script, flow/vmac/clock.tcl, which is one of the hand-off items. Either clock may run slower than rated, at any ratio, and may stop outside a reset. A core reset must also last at least 3 ``hclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` mean register latency
     - 482.3 ps
     - 374.4 ps
     - 315.0 ps
     - 019
   * - ``hclk`` mean register latency
     - 155.2 ps
     - 121.7 ps
     - 102.6 ps
     - 019
   * - ``clk`` insertion delay (latest register), limit 600 ps
     - 573.7 ps
     -
     - 373.5 ps
     - 025
   * - ``clk`` skew, limit 100 ps
     - 84.2 ps
     -
     - 62.0 ps
     - 025
   * - tap arrival spread, limit 15 ps
     - 6.3 ps
     -
     - 10.7 ps
     - 025

The latencies are nominal, from the views. Insertion delay, skew and spread are from flat timing with 5% derates. Your clock tree must deliver ``clk`` and ``hclk`` to the pins with the slew of a ``BUFx2_ASAP7_75t_R`` driver, and must clock the core's registers that exchange data with the block at the block's mean register latency after the pin, so that they line up with the registers that the port budgets count from. Balance against the mean latency, not the insertion delay: the port registers hang on the column 0 spine tap and are balanced to within 5% of the period of the mean. If you balance to the pin instead, the port constraints of each corner give the budgets as seen from the pins.

Resets
------

Both resets are active low and asynchronous at the port, and reach the registers through a two-stage synchronizer and then as synchronous resets. Keep both clocks running through every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - Takes effect
     - Ends
     - Port timing
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 4th rising ``clk`` edge after the fall
     - 4th rising ``clk`` edge after the rise
     - at most one ``clk`` period from the pin to the first stage, no hold check
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - 3rd rising ``hclk`` edge after the fall
     - 3rd rising ``hclk`` edge after the rise
     - at most one ``hclk`` period from the pin to the first stage, no hold check

At power-up, assert both. While the core is in reset, ``op_ready``, ``ld_ready`` and ``st_valid`` are 0, and an AHB access to a core register ends with ERROR. The timing models give the resets an ordinary setup arc and leave out their bound of one period from the pin, so time that bound with the port constraints.

Scan
----

The block has 33 scan chains. Every chain passes its data uninverted, since each holds an even number of inverting scan flops and inverters.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Length
   * - 0 to 23 (``3s`` to ``3s + 2`` for slice ``s``)
     - slices
     - ``clk``
     - 1,338 flops each
   * - 24 to 30
     - spine
     - ``clk``
     - 1,593 flops each
   * - 31
     - spine
     - ``clk``
     - 1,586 flops
   * - 32
     - spine (AHB slave)
     - ``hclk``
     - 91 flops

Shift with both clocks at 10 ns and ``scan_en`` high. ``scan_en`` is also the test enable of every clock gate, so shift clocks every flop. The functional mode holds ``scan_en`` at 0 and does not time it. The shift mode leaves it free and times it to every scan flop's SE pin and every clock gate's test enable, with a quarter of the period (2.5 ns) outside from the mean register arrival and a minimum delay of 0: on ``clk`` for the ``clk`` registers and on ``hclk`` for the ``hclk`` chain and its clock gates. The slice's own constraints time its ``scan_en`` pin in shift mode with the spine's share (6 ns, Budgets). The slice's timing views are written in the functional mode and carry no arc on ``scan_en``, so the top's sign-off times ``scan_en`` into the spine alone, and the project's flat timing (``make flat-timing``) times it into the slices' flops and clock gates as well.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 10 fF load. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, func
     - External delay, shift
   * - ``op_valid``, ``op_data`` in, ``op_ready`` out
     - ``clk``
     - 320 ps
     - 2.5 ns
   * - ``ld_valid``, ``ld_data``, ``st_ready`` in, ``ld_ready``, ``st_valid``, ``st_data`` out
     - ``clk``
     - 455 ps
     - 2.5 ns
   * - ``status_*`` out
     - ``clk``
     - 365 ps
     - 2.5 ns
   * - ``ahb_*``
     - ``hclk``
     - 900 ps
     - 2.5 ns
   * - ``scan_en`` in
     - ``clk``, ``hclk``
     - held at 0, not timed
     - 2.5 ns
   * - ``scan_in[31:0]`` in, ``scan_out[31:0]`` out
     - ``clk``
     - 227 ps
     - 2.5 ns
   * - ``scan_in[32]`` in, ``scan_out[32]`` out
     - ``hclk``
     - 500 ps
     - 2.5 ns

The AHB-Lite slave expects ``ahb_ready`` to follow its own ``ahb_readyout`` during its data phase, as on any AHB-Lite bus.

Budgets
-------

Inside the block every slice port is driven by a flip-flop or lands on one, apart from ``clk`` and ``scan_en``, and meets one spine wire between two registers. The slice's constraints give the spine side 60% of the period, since the spine's wire crosses the strip to the column registers, and the slice keeps the rest from its pin to its port register. All slice ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Slice interface
     - Direction
     - Spine side, max (func, shift)
     - Slice side, max (func, shift)
     - Min, either side
   * - ``ld_*`` load beat
     - in
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``st_*`` store word
     - out
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``xo_data`` crossbar source word
     - out
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``xi_data`` crossbar operand
     - in
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``po_data`` accumulators to the permute levels
     - out
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``pi_data`` permuted accumulators
     - in
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``ctl_*`` micro-operation, ``rst_n``
     - in
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``ex_lsc``, ``ex_sat``
     - out
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``scan_in`` in, ``scan_out`` out
     - in, out
     - 545 ps, 6 ns
     - 364 ps, 4 ns
     - 0
   * - ``scan_en``
     - in
     - held at 0 in func, 6 ns
     - not timed in func, 4 ns
     - 0
   * - Hold across the slice boundary (current figures)
     - both
     - min 0
     - min 0
     - margin held by the top's hold repair, 30 ps of uncertainty at the spine registers that capture slice outputs; flat timing reads +19.9 ps at FF at worst (run 019)

The slice side counts from the slice's own mean register arrival and the setup uncertainty of 30 ps comes out of it. The minimum delays are 0 on both sides, so neither level budgets the hold across the boundary. The slice's routed ECO repairs its own hold to a margin of 8 ps where threshold-voltage swaps can (run 025's slice meets hold with +0.9 ps at FF, at a bank input whose check carries the 10% derate), and the top's hold repair and flat timing hold the margin on the paths between slices and spine, where different H-tree taps and OCV meet. The Nellore-VMAC plan (Slice ports) derives the figure: at FF a slice output must hold for about 171 ps after the edge at the slice clock pin, about 53 ps after the slice's mean register clock.

Flat timing
-----------

Flat timing across both levels is the second hand-off item: ``make flat-timing`` runs scripts/flat_timing.tcl in OpenSTA on both netlists with each level's SPEF, in each mode at SS and FF. It reports setup and hold, hold on the paths through the slice pins, the spread of the 12 H-tree taps, and insertion delay and skew. Its latest report, on run 025's final database (runs/025-three-repairs.rst), passes every line in both modes at SS and FF:

.. code-block:: text

   21 of 21 H-tree nets keep to M6 and M7 beyond pin access
   H-TREE LAYERS PASS
   Flat timing of vmac, mode func, corner slow
   PASS  setup WNS 13.6 ps, TNS 0.0 ps
   PASS  hold WNS 19.3 ps, TNS 0.0 ps
   PASS  boundary hold worst 55.6 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 6.3 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 573.7 ps at 44851 register clock pins (at most 600)
   PASS  clock clk skew 84.2 ps, arrivals 489.5 to 573.7 ps (at most 100)
   Flat timing of vmac, mode func, corner fast
   PASS  setup WNS 191.4 ps, TNS 0.0 ps
   PASS  hold WNS 0.9 ps, TNS 0.0 ps
   PASS  boundary hold worst 22.8 ps, 0 endpoints failing (0 slice-to-spine, 0 spine-to-slice, 0 slice-to-slice)
   PASS  tap arrival spread 10.7 ps over 12 taps (at most 15)
   PASS  clock clk insertion delay 373.5 ps at 44851 register clock pins (at most 600)
   PASS  clock clk skew 62.0 ps, arrivals 311.6 to 373.5 ps (at most 100)
   Flat timing of vmac, mode shift, corner slow
   PASS  scan_en setup worst 5802.3 ps over 45252 endpoints, 32312 of them in slices
   PASS  scan_en hold worst 72.4 ps over 45252 endpoints, 32312 of them in slices
   Flat timing of vmac, mode shift, corner fast
   PASS  scan_en setup worst 6363.2 ps over 45252 endpoints, 32312 of them in slices
   PASS  scan_en hold worst 44.8 ps over 45252 endpoints, 32312 of them in slices

In the shift mode it also checks that timed paths lead from ``scan_en`` to scan enables inside the slices and that they meet setup and hold. The worst hold at FF, +0.9 ps, lies inside a slice, on the path into a bank input that the slice's own sign-off reads with the same figure.

Estimates
---------

Every timing figure rests on the bank macros' typical-only Liberty, which sign-off derates by 10%, so all of them are estimates. Power and drop take the banks' power from their Liberty alone and are estimates too. The top is timed through the slice's Liberty views, whose arcs are nominal, and the top's constraints scale their early arrivals by 0.84. Flat timing checks that abstraction, and it is the reference for hold across the slice boundary. The block's own Liberty views are nominal and keep the limits stated under Views.
