Run 021: north output ports driven from the spine's edge before routing
=======================================================================

The top was built again from synthesis with the recipe of ``make signoff`` (the top's half of
it, at its thread counts: 8 to global route, 12 for detailed routing and the physical ECO), in a
clone of commit 8b390b6 with run 020's slice (its build folder copied in). The slice's inputs
are the same: between commit 1706f52 (run 020) and this run, only flow/common/eco_hold.tcl
changed among the slice's files, and only where ``ECO_JUDGE`` or ``ECO_INTERIM`` is set, which
the slice's ECO does not set. Every timing figure rests on the typical-only SRAM views and is
an estimate, as do power and drop.

What changed
------------

Run 020's north output ports left their wires to the physical ECO: each north pin's wire runs
about 110 um up a channel between the upper slices, where there are no rows, and on run 020's
final database (sign-off's SS parasitics, read with OpenROAD) ``ahb_rdata[19]`` read 321.7 ps
from a BUFx2 port buffer at the channel's mouth, ``ahb_rdata[28]`` 288.8 ps from another, and
``ahb_rdata[4]`` 288.5 ps from a BUFx16f 80 um inside the spine; the scan outputs, which have no
port buffer, read up to 748 ps by the ECO's own extraction before its repeaters. Commit 8b390b6
(``buffer_north_outputs`` in flow/vmac/port_buffers.tcl, after global placement) puts a BUFx8 at
the spine's north edge below each north output pin: 23 port buffers resized and 44 new buffers,
``FLW-0757``. Placement's repair then buffers the wires from the logic to them in the spine.

The same commit makes the physical ECO keep 5_route.odb when its route fails: run 020's ECO had
written its unfinished route there before it stopped, and the later stages took it on (run 020's
record, Correction).

The top's stages
----------------

Synthesis 42 s, floorplan 54 s, global placement 6 min 43 s, resizing 2 min 31 s, detailed
placement 1 min 40 s, the tree 7 min 10 s (5,683 and then 9,981 hold buffers in the two repair
calls; the clock balance's three rounds added 386 and 32 buffers), global route 23 min 29 s: 0
overflow after 11 extra rounds, 108 slew violations and 131 buffers, 3 hold buffers. Detailed
routing on 12 threads took 1 h 27 min (peak 26.2 GB): 24,830, 3,788, 2,561, 35, 8, 8 and 0
violations after its passes.

Estimated at placement on the tree's database, no north output port was among the worst output
slews any more; the worst were the west status and store ports (``status_exp[4]`` 259.3 ps,
placement estimate).

A fault the new buffers brought, and its fix
--------------------------------------------

``make scan-shift-top`` on the placed database failed 24 of the 33 chains: every chain whose
scan output got a new buffer returned none of its bits. The new buffer had been given a new net
to the port, and the port's name stayed on the net that feeds the buffer. The netlist written
from the database then holds a wire named like a port bit, and Verilog joins the two. Commit
52a5f58 gives the nets the right names when the buffers are made, and adds
flow/vmac/port_net_names.tcl (``make vmac-port-net-names``), which renames a database made
before that and stops with ``FLW-0759`` when a net other than a port's own carries a port's name.
On a copy of this run's tree database with one west port's net renamed and another net given the
port's name, it stopped with ``[ERROR FLW-0759] Net st_data[343] is not the port's; the port's
net tmp_port_net is driven by 'output999'``. On this run it renamed 44 nets on the routed
database (before the routed ECO) and on the placed one (``FLW-0758``); a database placed with
commit 52a5f58 renamed nothing (0 nets, on run 020's global placement with the new procedure).
After the rename, ``make scan-shift-top`` passed: all 33 chains shift clean, longest 1,593
flops (17 minutes).

The routed ECO
--------------

The swaps ran as the recipe runs them, with commit 05a709b's judging session for the first time
inside it. The first pass balanced the taps (largest spread 18.2 to 14.2 ps), swapped 10 cells
to a faster flavour for setup (+1.2 to +7.1 ps at SS) and 271 to a slower one for hold (-0.4 to
+6.8 ps at FF), and then read its own setup as -1612.7 ps at SS, which now only warns
(``FLW-0966``). The second pass swapped nothing. The judging session read hold +23.2 ps and setup
+7.1 ps at SS, hold +6.8 ps and setup +192.4 ps at FF, and passed (``FLW-0968``).

The physical ECO found no port over its 300 ps margin (``Port slew: 0 ports, 0 repeaters``),
where run 020's found 12. It enlarged 3 data drivers (308.0, 301.4 and 300.2 ps at SS by its
extraction) and split 3 clock leaves that read over 55 ps at TT (both ``u_ahb`` shadow leaves
again): 6 cells changed and 1,021 nets to route, where run 020 had 46 and 6,419. Its detailed
route read 4,773 violations after the first pass and 1,063 after the second, and then stopped
with ``[ERROR DRT-1231] Pin u_permute/first_select\[6\]$_DFF_P_/D does not have access point``;
the retry destroyed that net's wire and ran the route again (``FLW-0994``).
The retry's passes read 5,802, 2,093 and 2,006 violations; the run was stopped there
(1 h 48 min into the stage), so the recipe's later stages did not run on it,
and with commit 8b390b6 the ECO did not write its route over 5_route.odb.

The top without the physical ECO
--------------------------------

To read what the port change gives without the physical ECO, the routed ECO's database (after
the swaps and the judging session, before the physical ECO) was copied to a second build folder
and taken through the final stage (``make vmac-final NUM_CORES=2``, 9 minutes), and sign-off
ran on it for four groups: ``signoff run signoff/vmac.toml --only parasitics,slack,clocks,electrical
-j 1`` (in a clone of commit d63675e, 31 minutes):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 662 s
           fail pending/*: nothing fails under the pending row vmac:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  slack        30 of 30 items passed, 667 s
           fail slew/func/TT: 71.999 ps (at most 60), u_ahb/u_regs/g_shadow[1].shadow_word[23]$_DFF_P_/CLK; 7 of 12828 pins over
           fail slew/shift/TT: 71.999 ps (at most 60), u_ahb/u_regs/g_shadow[1].shadow_word[23]$_DFF_P_/CLK; 7 of 12828 pins over
   figures: period_ns=0.909 setup_slack_ns=0.007125 hold_slack_ns=0.006755
   SIGNOFF FAIL vmac (not signed off): 2 passed; failed: clocks, electrical; not run: ...

- Electrical passes on every pin in both modes at every corner without any port repeater: worst
  data slew 308.0 ps at SS (``u_permute/g_slice[4].row_q[158]$_DFF_P_/D``, the pin whose driver
  the physical ECO would have enlarged), no port among the worst. Its only failing item is the
  pending row ``vmac:electrical``, which is now removed.
- Slack: setup +7.1 ps at SS, hold +6.8 ps at FF (func); shift setup +534.0 ps.
- Clocks: port-register skew 32.3 ps at SS (limit 45.5), 12,836 clock pins on the tree, and
  clock-pin slew over the limit on 7 pins of the ``u_ahb`` shadow-register leaves (72.0 ps at TT),
  the leaves that the physical ECO splits. These are the new pending row ``vmac:clocks``.
- Not run on this database: the other 26 groups (DRC, LVS, power and the rest), flat timing,
  targets-top and ir-top. runs/signoff.csv is unchanged (no ``--record``).

Picture: runs/vmac_routed_021.png, from this database's GDS (M5 to M7).

What this run decides
---------------------

- The north output ports now close before routing: no port needs a repeater, and electrical
  passes without the physical ECO.
- What the physical ECO is still needed for is three ``u_ahb`` shadow and delay leaves' clock
  slew (and three data drivers near 300 ps, which pass without it). Mending those leaves in the
  tree stage would let ``make signoff`` leave the physical ECO out, and with it the incremental
  route that met DRT-1231 in runs 020 and 021.
- The routed ECO's judging session works inside the recipe: the first pass's false in-session
  setup figure (-1612.7 ps) only warned, and the judge passed on a fresh reading.
