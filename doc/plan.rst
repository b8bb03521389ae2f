Nellore-VMAC plan
=================

Nellore-VMAC is the vector multiply-accumulate unit of the baseband DSP core, built in ASAP7 for a 1.1 GHz core clock. It is eight placed copies of one hardened slice, ``vmac_slice``, around a spine of flat logic in the top, ``vmac``. Each slice holds four Q15 multipliers, two 256x64 vector banks and four 32x46 accumulator banks, so the unit has 48 SRAM macros. The spine holds the operand crossbar, the cross-slice permute levels, the block-exponent reduction, the issue sequencer, the load and store buffers and the AHB-Lite registers. What the unit does at its ports is specified in the Nellore-VMAC interface. This document is the specification of how it is built: levels, pipelines, the sequencer's hold rules, clocking, floorplan and power.

The transforms that the unit spends most of its time on, mixed-radix and prime-factor DFTs, are described in "A Reconfigurable Mixed-Radix FFT Processor" (sections II and III). Their radix-2 and radix-4 butterflies map onto the permute-then-accumulate operation (PERM) and its pattern table.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Slice
     - ``vmac_slice``
     - 8, ``u_slice_0`` to ``u_slice_7`` in ``vmac``
     - signoff/vmac_slice.toml
   * - Top
     - ``vmac``, with the spine as flat logic
     - 1
     - signoff/vmac.toml

The slice has the parameter ``LANES``, set once in the package ``vmac_pkg`` and never overridden at an instance. Its legal values are 2 and 4, and an elaboration assertion rejects any other, because the in-slice permute levels and the complex lane need a power of two. The design is built with ``LANES`` = 4. With ``LANES`` = 2, permute level 1 moves into the spine and a complex multiply takes two cycles (see Two lanes). That configuration is elaborated and simulated, but not synthesized or laid out.

Every slice output is driven by a flip-flop and every slice input lands on a flip-flop, apart from ``clk`` and ``scan_en``. Both levels can therefore be budgeted and closed separately. The slices never stall. All flow control lives in the spine sequencer, which issues a micro-operation only when every resource that it needs is free, since a stall net could not reach the slices' flip-flops within one cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.909 ns
     - slices and the spine datapath
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - AHB-Lite slave in the spine

The functional mode ``func`` holds ``scan_en`` at 0. The shift mode ``shift`` runs both clocks at 10 ns and leaves ``scan_en`` free, so that sign-off times it to every scan flop and clock gate within the shift budget. No chain mixes the two domains, so no lockup latch is needed.

Each reset goes through a two-stage synchronizer wrapper (``vmac_sync``) and one distribution register, and then reaches the registers as a synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset. The spine's registers are reset at the 4th ``clk`` edge after ``rst_n`` falls. Two more registers carry the reset to each slice, so a slice is reset two cycles after the spine, and leaves reset two cycles after it too. No micro-operation can reach a slice in that window, because the first operation accepted after reset needs more cycles than that to issue. Only control state and valid bits are reset.

The AHB slave reaches core-domain registers through a four-phase request and acknowledge. The fabric side captures address, write data and direction with the request and holds them, unreset, until the acknowledge returns. The core synchronizes the request and acts only on its rising edge, and only after it has seen the request low once since its own reset, so an access is never repeated after a core reset. It captures the held fields, performs the access in one ``clk`` cycle, holds the read data in a register and raises the acknowledge. The fabric side synchronizes the acknowledge, completes the data phase with the held read data, and lowers the request. The core's reset state is synchronized into the fabric domain. While that shows reset, new accesses to core-domain registers end with ERROR and raise no request, and an access that is waiting drops its request and ends with ERROR. The fabric reset needs no crossing into the core, because a fabric reset lowers the request, and the core lowers its acknowledge in turn.

Crossings, all through ``vmac_sync``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - port
     - ``clk``
     - reset synchronizer
   * - ``hresetn``
     - port
     - ``hclk``
     - reset synchronizer
   * - request
     - ``hclk``
     - ``clk``
     - synchronizer
   * - address, write data, direction
     - ``hclk``
     - ``clk``
     - held, qualified by the request
   * - acknowledge
     - ``clk``
     - ``hclk``
     - synchronizer
   * - read data
     - ``clk``
     - ``hclk``
     - held, qualified by the acknowledge
   * - core in reset
     - ``clk``
     - ``hclk``
     - synchronizer

Slice
-----

Datapath
~~~~~~~~

Each slice reads at most one vector bank word a cycle. That word is the local operand A of a MAC and also the slice's crossbar source word ``xo_data``. Operand B comes from the crossbar (``xi_data``) in the same pipeline slot, or from register B0 or B1, which a BLOAD fills from the crossbar. In complex mode a word holds two samples, so a MAC stream reads a new word every second cycle and reuses the held word in between. The sequencer marks which micro-operations read.

The four multipliers are radix-4 Booth multipliers with a reduction tree and a final adder, one stage each. In complex mode they form one complex multiplier, whose real and imaginary sums are combined in the final-add stage. The accumulate stage adds the product to the accumulator read from the lane's bank, with forwarding from the two previous MAC writes, since those have not reached the bank when the next MAC reads it.

A PERM reads one row of the four accumulator banks, applies permute levels 0 and 1 in the slice, and sends the row to the spine, which applies levels 2 to 4 and returns it. The slice adds the own value, negated where the pattern's sign bit says, and writes the destination row.

A NORM reads a row, shifts each lane right with rounding, limits it to 16 bits and writes the four results as one word of the load bank. Any limited lane raises ``ex_sat`` for one cycle.

The leading-sign count of every final write (a MAC or PERM with ``last``) is taken from the accumulator write data, and the slice keeps the minimum since the last ``newblk`` in a register that drives ``ex_lsc``. The slice clears the minimum at the accumulator write of the micro-operation that carries ``newblk``, so hold rules 8 and 9 of the sequencer keep that clear and the final writes around it in program order. Since MAC and PERM share the accumulator write port, at most one write is counted a cycle.

Memories, clock gates and synchronizers are instantiated only in wrappers: ``vmac_vector_bank`` (``fakeram_256x64``, 16.72 x 42.0 um), ``vmac_acc_bank`` (``fakeregfile_32x46``, 6.08 x 16.8 um), ``vmac_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) and ``vmac_sync``. The kit ships a model of the accumulator bank with ports that do not match its LEF, so the project has its own model of each macro in tb/models/. Both macros have typical timing only (218 ps clock to output, 50 ps setup and hold). Sign-off derates their delays and their setup and hold checks by 10% at both levels, so every figure that rests on them is an estimate. Per slice the macros take 1,813 um2.

Slice ports
~~~~~~~~~~~

Widths are for ``LANES`` = 4. ``ctl_*`` and ``ld_*`` land in the slice's input registers one cycle before the micro-operation's cycle 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - scan
   * - ``ctl_op``
     - in
     - 3
     - 0 none, 1 MAC, 2 BLOAD, 3 PERM, 4 NORM, 5 STORE
   * - ``ctl_bank``, ``ctl_addr``
     - in
     - 1, 8
     - physical bank and word of the bank access (MAC, BLOAD and STORE read, NORM write)
   * - ``ctl_rd``
     - in
     - 1
     - MAC reads a new word (else it reuses the last word that a MAC read)
   * - ``ctl_cplx``, ``ctl_half``, ``ctl_bsrc``, ``ctl_bhalf``, ``ctl_bbuf``
     - in
     - 1, 1, 2, 1, 1
     - complex mode, sample of A, source of B, complex value of B, BLOAD target
   * - ``ctl_row``, ``ctl_pair``, ``ctl_dst``
     - in
     - 5, 1, 5
     - accumulator row read or written, complex lane pair, PERM destination row
   * - ``ctl_clr``, ``ctl_last``, ``ctl_newblk``, ``ctl_move``
     - in
     - 1 each
     - as the operation fields
   * - ``ctl_sel0``, ``ctl_sel1``, ``ctl_sign``
     - in
     - 4 each
     - the pattern's level 0 and 1 selects and sign bits for this slice's lanes
   * - ``ctl_shift``
     - in
     - 5
     - NORM shift
   * - ``ld_valid``, ``ld_bank``, ``ld_addr``, ``ld_data``
     - in
     - 1, 1, 8, 64
     - load beat, written in its cycle 0
   * - ``st_valid``, ``st_data``
     - out
     - 1, 64
     - word read by a STORE
   * - ``xo_data``
     - out
     - 64
     - bank word to the crossbar
   * - ``xi_data``
     - in
     - 64
     - operand word from the crossbar
   * - ``po_data``, ``pi_data``
     - out, in
     - 184, 184
     - accumulator row to and from the spine permute levels
   * - ``ex_lsc``, ``ex_sat``
     - out
     - 6, 1
     - minimum leading-sign count, saturation pulse

Every slice port meets one spine wire between two registers, one in the slice and one in the spine. For setup the spine takes 545 ps of the 909 ps period, since its wire crosses the strip to the column registers, and the slice keeps 364 ps from its pin to the port register. Those figures are the slice's maximum input and output delays, counted from the mean clock arrival at the slice's registers.

Hold across the boundary is set by the H-tree. A slice-to-spine path launches from the slice's branch of its column node and captures on the spine's, and the two branches diverge below the column node. At FF the slice's registers sit about 118 ps below the slice clock pin, and the spine's registers are balanced to that latency through the spine tap, its tree and the group delays, about 156 ps below the tap. With 5% OCV the capture branch runs late and the launch branch early, so the two differ by about 10% of the divergent latency. Run 014's worst path at FF gives the figure: the slice pin's early arrival is 179.6 ps, the capturing register's late arrival 358.1 ps, and with 23.3 ps of reconvergence credit, 5.8 ps of hold time and 10 ps of uncertainty the data must not change before 350.7 ps. A slice output must therefore hold for 171 ps after the edge at the slice clock pin at FF, about 53 ps after the slice's mean register clock, while an output straight from a register and its port buffer changes after about 49 ps. Tap spread adds up to 12.5 ps at FF on top. The slice's minimum output delays are 0, so the slice holds its outputs for its own 10 ps of uncertainty, and the top supplies the rest. Its hold repair after the tree and after the global route gives the spine registers that capture slice outputs 30 ps of hold uncertainty instead of 10. The extra 20 ps covers the 17 ps that such paths lost in run 014 between the global route's estimate (+8.0 ps after repair) and sign-off on the routed database (-9.0 ps). Spine-to-slice paths capture in the slice, which holds 10 ps of uncertainty at a minimum input delay of 0, and flat timing found none of them under that margin in run 014.

Pipelines
---------

Cycle 0 of a micro-operation is the cycle that starts at the edge where its first memory samples its address. An edge n is the rising edge that starts cycle n, and a memory written at edge n is seen by a read at edge n + 1 and later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - MAC (9 cycles, bank read to accumulator write)
     - PERM (read to write 6, dependent spacing 7)
     - NORM
   * - -1
     - ``ctl`` in slice input register
     - ``ctl`` in slice input register, accumulator address
     - ``ctl`` in slice input register, accumulator address
   * - 0
     - vector bank read, word to ``xo_data`` and the A register
     - accumulator read, levels 0 and 1, ``po_data`` register
     - accumulator read, register
   * - 1
     - ``xo_data`` to the spine crossbar input register
     - ``po_data`` to the spine input register
     - shift
   * - 2
     - crossbar select across the die, register at the destination column
     - levels 2 to 4, register
     - round and limit, write data register
   * - 3
     - ``xi_data`` to the slice input register, A delayed to match
     - ``pi_data`` to the slice input register
     - vector bank write at edge 4
   * - 4
     - Booth encoding and partial products
     - add the own value with its sign, write data register
     -
   * - 5
     - partial-product reduction
     - accumulator write at edge 6
     -
   * - 6
     - final add and complex combine, accumulator address
     -
     -
   * - 7
     - accumulator read and add, with forwarding
     -
     -
   * - 8
     - write data register, accumulator write at edge 9
     -
     -

A BLOAD reads at cycle 0 like a MAC and writes B0 or B1 from ``xi_data`` at edge 5. A MAC issued one cycle after the BLOAD reads the register in its cycle 4, at edge 5 or later, so it sees the new value, and a MAC issued earlier sees the old one. A STORE reads at cycle 0 and drives ``st_data`` from edge 1. A load beat is written at edge 0. The slice counts a final write one edge after the write and shows it on ``ex_lsc`` one edge after that.

Sequencer
---------

The sequencer takes operations in order from the queue, breaks each into micro-operations and issues at most one a cycle. Because every pipeline's accesses fall at fixed cycles, the hold rules below are the whole reservation table. A micro-operation waits while any rule holds.

.. list-table::
   :header-rows: 1

   * - Resource
     - MAC
     - PERM
     - NORM
   * - accumulator read port
     - cycle 7
     - cycle 0
     - cycle 0
   * - accumulator write port
     - edge 9
     - edge 6
     -
   * - vector bank port
     - cycle 0, compute bank
     -
     - edge 4, load bank

1. A PERM or NORM waits if a MAC issued 7 cycles earlier (read port).
2. A PERM waits if a MAC issued 3 cycles earlier (write port).
3. A PERM waits while a MAC issued in the last 9 cycles, or a PERM issued in the last 6, writes its source or destination row. A NORM waits likewise for its row.
4. A NORM with ``bfp`` waits until the block exponent includes every final write issued before it.
5. NORM, STORE and a BLOAD from the load bank wait until no LOAD has beats outstanding and every accepted beat is written. They and a LOAD wait while a NORM write is in flight.
6. A SWAP waits until no LOAD has beats outstanding and every micro-operation issued before it has made its last vector bank access.
7. A STORE micro-operation waits until the store buffer has room for its beat, counting beats in flight.
8. A PERM with ``newblk`` waits while a MAC with ``last`` issued in the two cycles before it has not written. Its own write would land first and clear the minimum before that final write of the previous block is counted.
9. A PERM with ``last`` waits while a MAC micro-operation with ``newblk`` issued in the two cycles before it has not written. Its own final writes would land first, and the MAC's write would then clear them from the minimum. With rule 2 such a PERM issues 4 cycles after that micro-operation at the earliest.

A MAC never waits. Its accumulator read comes after every earlier PERM write has landed, and the two MAC writes that are still in flight when it reads are forwarded in the slice. Rule 5 keeps load beats off every cycle in which another micro-operation uses the load bank, so load beats need no slot in the table: the load buffer writes a beat to all slices whenever it holds one.

The design review (finding DR-1) gives the case that rules 1 and 2 prevent.

Spine
-----

The op queue and the port registers sit at the west end. The sequencer, pattern table and AHB slave sit near the die centre. The crossbar input registers sit beside each slice column and the output registers at the destination column.

- Operation queue: the port register and a queue of at least four entries, with ``op_ready`` from a credit count.
- Load path: the port register, a buffer with a credit count for ``ld_ready``, and the active LOAD's bank, next word and remaining count.
- Store path: the words from the slices, a buffer of at least four beats and the output register, with credits for rule 7.
- Crossbar: for each destination slice an 8-to-1 select of 64 bits, with the source given by ``xmode`` and ``xk``.
- Permute levels 2 to 4 over the 32 lanes of 46 bits, with the selects of the entry that the PERM took at its start.
- Block exponent: the minimum of the eight ``ex_lsc`` values, registered, and the block shift max(0, 30 - E).
- Status: the sticky flags, ``status_exp`` and ``status_busy``.

Throughput on the 64-tap complex FIR
------------------------------------

Peak is 32 real or 8 complex MACs a cycle with ``LANES`` = 4, and it scales with ``LANES``. For each block, every slice computes 32 complex outputs. The 95 input samples of a slice's block lie in its compute bank with the 64 coefficients (32 words), and the next block's samples are loaded into the load bank during the block. A coefficient word holds two taps, so one BLOAD serves two taps.

.. list-table::
   :header-rows: 1

   * - Step of one block
     - Cycles
   * - 64 MAC operations of 32 micro-operations (one a tap)
     - 2,048
   * - 32 BLOADs
     - 32
   * - wait for the block exponent after the last write
     - about 15
   * - 16 NORM rows, 16 STORE beats, SWAP and LOAD
     - 34
   * - Total
     - about 2,129

Eight blocks, with 80 load beats before the first and the final drain of about 20 cycles, take about 80 + 8 x 2,129 + 20 = 17,132 cycles for 16,384 complex MAC cycles, or 95.6% of peak, against the required 94%. A single block would read about 93%, so the workload is 8 blocks. The bench prints ``FIGURE fir_utilization_pct``: complex MACs performed over 8 x ``LANES``/4 complex MACs a cycle times the cycles from the first operation accepted to the last store beat taken.

Size
----

The requirements estimate about 21,000 cells for the slice and 18,000 for the spine, 186,000 for the unit. With ``LANES`` = 4 the first synthesis gives 23,444 cells for the slice (4,014 flip-flops) and 42,192 for the spine (12,828 flip-flops), 229,744 for the unit. The slice is within 12% of its estimate, and its multipliers take 8,216 of its cells. The spine is more than twice its estimate, because it holds more state than the estimate allowed for:

.. list-table::
   :header-rows: 1

   * - Spine unit
     - Cells
     - Flip-flops
     - State
   * - store buffer (``vmac_store``)
     - 11,527
     - 4,108
     - seven 512-bit entries and the 512-bit port register, which hold a STORE's beats while ``st_ready`` is low
   * - permute levels (``vmac_permute``)
     - 12,041
     - 3,335
     - one 184-bit row register and one input register for each slice, and the pattern selects
   * - AHB-Lite registers (``vmac_ahb``)
     - 6,200
     - 1,895
     - the pattern table's eight 192-bit entries, the 192-bit shadow entry and the fabric side's held request
   * - crossbar (``vmac_xbar``)
     - 5,442
     - 1,107
     - the 512-bit operand stage and the source selects
   * - load buffer (``vmac_load``)
     - 3,275
     - 1,586
     - the 512-bit port register, the relay and the beat register to the slices
   * - sequencer, operation queue, exponent, status, reset
     - 3,696
     - 797
     - the issue pipeline and its interlock history

The planned size is therefore 23,500 cells for the slice and 42,200 for the spine at synthesis, about 230,000 for the unit. Scan, the clock trees, timing repair and hold buffers add about a quarter to the slice and about half to the spine, whose paths to and from eight slices take most of the unit's hold buffers (run 014: 29,523 cells in the routed slice, 60,454 in the routed spine, 296,638 in all).

Two lanes
---------

With ``LANES`` = 2 each slice has two multipliers and two accumulator banks, so the unit has 16 lanes and 32 SRAM macros. Global lane g is lane g mod 2 of slice g div 2. The pipelines and the sequencer's hold rules apply to each micro-operation unchanged. What differs is listed below.

- Real MAC: lanes 0 and 1 multiply samples 0 and 1 of the word, and samples 2 and 3 are not read. Peak is 16 real MACs a cycle.
- Complex MAC: a row holds one complex accumulator, the real part in lane 0 and the imaginary part in lane 1. The sequencer issues each element twice, with ``ctl_pair`` 0 and then 1. It counts the two issues in the operation's acc field, whose bit 0 is then ``ctl_pair`` and bits 5 to 1 the row, as with four lanes, and the second issue reads the word again wherever the first read it. Both take the real part of A in lane 0 and its imaginary part in lane 1. With ``ctl_pair`` 0, lane 0 takes the real part of B and lane 1 the imaginary part with its product negated, and the combine adds the two products into the real result, which lane 0 writes. With ``ctl_pair`` 1, the parts of B are swapped, and lane 1 writes the imaginary result. Each write is exact, so the accumulators hold what four lanes would give. Peak is 4 complex MACs a cycle.
- Permute: level 0 stays in the slice. The spine's three levels become levels 1, 2 and 3, still pairing slices s XOR 1, 2 and 4, and take select words 1, 2 and 3 of the entry. Select word 4 and bits 31 to 16 of every word are not used, and ``ctl_sel1`` is held at 0.
- NORM writes lanes 0 and 1 as samples 0 and 1 of its word, and 0 to samples 2 and 3.

The slice's ports keep their names. ``po_data`` and ``pi_data`` are 92 bits wide and ``ctl_sel0``, ``ctl_sel1`` and ``ctl_sign`` 2 bits. The top's ports do not change.

On the 64-tap complex FIR each slice computes 32 complex outputs in 32 rows, so a block takes 64 x 64 = 4,096 MAC cycles, 32 BLOADs, about 15 cycles of exponent wait, 32 NORM rows, 32 STORE beats, a SWAP and a LOAD, about 4,210 cycles. Eight blocks with fill and drain take about 33,800 cycles for 131,072 complex MACs at 4 a cycle, or 97% of peak. ``make bench-lanes2`` builds the bench with the package at ``LANES`` = 2 and runs ``fir``, ``rates``, ``permute`` and ``random`` (seed 1) from tests/cases/lanes2_*.hex. The FIR run must reach 94% of the two-lane peak.

Scan
----

Every flip-flop is a scan flop. The flow swaps the flip-flops for ``SDFH`` scan flops after the floorplan and stitches the chains by location after global placement. Each slice has three chains of at most 1,800 flops, which leaves 10% of the requirement's 2,000 for flops that later changes add. The spine has eight chains on ``clk`` and one on ``hclk``, since no chain mixes the domains, and the slices' chains pass through the top from ``scan_in`` to ``scan_out``. ``SDFH`` drives only QN, so each flop inverts, and the flow ends a chain with an inverter where its length is odd. Clock gates take ``scan_en`` as their test enable, so shift clocks every flop. No chain ends on a synchronizer's first stage.

Floorplan, clock and power
--------------------------

The slice's outline is set from its first synthesis so that the routed slice lands at 56% utilization (cells, taps and macros over the core). The first synthesis gave 23,450 cells of 3,321 um2. Scan adds 0.073 um2 a flop (4,014 flops), and the tree, hold buffers and repair are taken to add 8%, which gives 3,903 um2. With 37 um2 of taps and 1,813 um2 of macros, 56% asks for a core of 10,273 um2. On the 2.16 um grid of rows and M4 tracks that is a core of 101.52 um square and a die of 103.68 um square. Its spine edge is south. The vector banks sit in the north corners and the accumulator banks on the west and east edges below them, each with its pin edge toward the slice centre. Signal pins lie on the south edge on M3 and M5 in the order that the spine's columns need them, and the clock pin at the middle of that edge.

The top places the slices in two rows of four, the upper row R0 and the lower row MX, so that every slice's south edge faces the spine, with channels of at most 10 um. The spine strip runs the full width. Its height is derived from the wires that cross each column boundary, of which the busiest, between columns 0 and 1, carries about 3,100 (1,472 permute, 512 crossbar, 828 load and store for six slices, 160 control, 97 operation and 16 exponent bits). They route on M2 to M6 in the spine and on M6 over the slices. The spine's first synthesis gave about 35,400 cells, twice the planned 18,000, and placements with strips of 48, 64 and 72 um left 68,616, 10,462 and 1,844 global-route overflows, almost all on the horizontal layers at the centre cut. A 72.36 um strip met timing at placement with 1,890 overflows, but once the clock tree and its 10,000 hold buffers were in, global routing still overflowed 3,858 times within 55 um of the centre after five rounds. An 86.40 um strip, with 40% of M2 kept in reserve for pin access rather than half, still left one overflow at the centre after 30 rounds of global routing, and the detailed router then had 31,695 violations after its first pass. The strip is therefore 97.20 um high, where global routing ends clean after 11 rounds. With 5 um channels the die is 440.64 x 314.82 um (0.139 mm2): four slice widths and five channels across, rounded up to the 1.728 um grid, and two slice heights, the strip and two 5.13 um edges up. Core interfaces are on the west edge, AHB-Lite and scan on the north edge.

A scripted H-tree carries ``clk`` from the west pin along a trunk with two repeaters to a root buffer at the die centre, out through one repeater on each side to a node at each column centre, and from each node to the clock pins of the column's two slices and to one spine tap. Every path from the root to a tap has the same wire length and the same buffers. The tree builder is given only the spine taps, ``hclk`` and the nets behind the spine's clock gates, so it leaves the H-tree as placed. Before the tree is built, each spine clock gate is copied into every further column that holds some of its registers, so that no gated tree spans more than one column. After it, the spine's registers are balanced against the slices' in groups: the registers behind one gate, or those on one ungated leaf net. Each group is delayed by buffers at its root until its mean latency reaches the slices' register latency, which is the arrival at the slice clock pin plus the slice's own pin-to-register latency that the slice's views record for each corner. A gated group's buffers go ahead of its gate, so that the gate is clocked with its registers and its enable keeps the budget that the input ports count from the registers' mean arrival. The targets are a tap arrival spread of at most 15 ps, insertion delay of at most 600 ps and skew of at most 100 ps. Port budgets count from the mean clock arrival at the registers, so the west-end port registers hang on the column-0 spine tap.

The H-tree's buffers are SLVT, which keeps the latest register under the 600 ps insertion limit, and the tree builder's leaf clusters hold at most 10 registers within 30 um. The builder does not cluster the small gated subtrees, so after it every leaf of at most 16 registers that span more than 40 um (half-perimeter) is split in two with a copy of its buffer, which keeps long chained leaf wires off the clock-pin slew limit. The H-tree's nets, from the ``clk`` pin (on M6) to the slice clock pins and the spine taps, are routed on M6 and M7: before detailed routing they get guides of their own, a stack over each pin and M6 and M7 between them. The router lays the H-tree's wires differently in each column, so the taps are balanced on the routed database: the ECO slows H-tree buffers by one threshold voltage at a time (SLVT, LVT, RVT) wherever that narrows the spread of the 12 tap arrivals at SS and FF.

The top times each slice through its Liberty views. write_timing_model leaves the derates out, so the views' arcs are the slice's nominal latest paths, and a Liberty arc holds one delay. The top's constraints therefore give the slice's arcs the top's own late derate of 1.05 and scale their early arrivals by 0.84, the smallest ratio of early to late arrival over the slice's outputs at SS and FF with the slice's own derates, which covers both the shorter paths and the early derate. Flat timing checks the result.

The slice has M1 and M2 rails and M5 straps, its supply pins. The top has M8 and M9 straps with via stacks to the slices' straps and to the spine's grid, fed at bump sites on an assumed 50 um grid for each rail. The static drop limit of 3% is shared as 1% in the slice and 2% at the top. Macro power is 4 mW for each vector bank and 1.5 mW for each accumulator bank. Sign-off's solver joins a hardened block's whole current at one node in the block's middle, and reads 4.91% on VDD and 4.11% on VSS (runs 016, 018, 019, 020 and 023); run 022's 0.49% and 0.48% came from a folder without the slice's run, in which the slices drew no current. The project's own check (``make ir-top``), which spreads each slice's current over the stacks that land on its pins, reads the top's share beside it. The two rails' bump grids are offset by half a pitch in both axes and sit symmetrically on the die, so that each rail has 54 bumps and the same margins to the die edges. The worst drop of each rail lies at a die corner, at the corner of a slice. With the VSS grid started 50 um from the west and south edges and the VDD grid 25 um, VSS had 48 bumps and dropped 6.91% where VDD dropped 3.16% (run 014), on M8 straps of 1.6 um at 21.6 um and M9 straps of 1.6 um at 10.8 um. The straps are now 1.8 um wide at 7.2 um on M8 and at 5.76 um on M9, where a floorplan with the slices' current read 1.13% on VDD and 1.26% on VSS, with the rest of the 2% left for the spine's own current and for the routed grid. Each M8 strap over a slice brings a stack down to the slice straps at every crossing, three times as many as before, and those stacks take M6 and M7 tracks over the slices.
