Nellore-VMAC interface
======================

Nellore-VMAC is the vector multiply-accumulate unit of the baseband DSP core. The core's issue stage sends it decoded operations, a 512-bit load port fills its vector banks, and a 512-bit store port returns results. An AHB-Lite slave on the fabric clock holds the permute pattern table and the status registers. This document states what you see at the ports and registers, fully enough to verify the unit from them. How it is built is in the Nellore-VMAC plan.

Ports
-----

Every input is sampled and every output is driven by a flip-flop on the rising edge of its clock. Core-side ports are on the west edge, fabric and scan ports on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``op_valid``, ``op_data``
     - in
     - 1, 96
     - clk
     - Operation from the issue stage
   * - ``op_ready``
     - out
     - 1
     - clk
     - Operation accepted when ``op_valid`` and ``op_ready`` are both 1
   * - ``ld_valid``, ``ld_data``
     - in
     - 1, 512
     - clk
     - Load beat. Bits 64s+63 to 64s belong to slice s
   * - ``ld_ready``
     - out
     - 1
     - clk
     - Load beat accepted when ``ld_valid`` and ``ld_ready`` are both 1
   * - ``st_valid``, ``st_data``
     - out
     - 1, 512
     - clk
     - Store beat. Bits 64s+63 to 64s come from slice s
   * - ``st_ready``
     - in
     - 1
     - clk
     - Store beat taken when ``st_valid`` and ``st_ready`` are both 1
   * - ``status_busy``
     - out
     - 1
     - clk
     - Work is queued or in flight
   * - ``status_exp``
     - out
     - 5
     - clk
     - Shift applied by the most recent NORM
   * - ``status_sat``
     - out
     - 1
     - clk
     - Sticky saturation flag
   * - ``status_err``
     - out
     - 1
     - clk
     - Sticky error flag (illegal operation)
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA and HREADY
   * - ``ahb_readyout``, ``ahb_rdata``, ``ahb_resp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite HREADYOUT, HRDATA and HRESP (1 is ERROR)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33, 33
     - clk or hclk
     - Scan chains. Chain c is scan_in[c] to scan_out[c]. Chains 0 to 23 lie in the slices (three per slice, slice s holds 3s to 3s+2), chains 24 to 31 in the spine on ``clk``, and chain 32 on ``hclk``

Data formats
------------

A vector bank word is 64 bits. In real mode it holds four Q15 lanes, lane l in bits 16l+15 to 16l. In complex mode it holds two complex samples, sample h with its real part in bits 32h+15 to 32h and its imaginary part in bits 32h+31 to 32h+16. Every sample is a signed two's-complement Q15 number.

An accumulator is 46 bits, signed. A product of two Q15 numbers is a Q30 number of 32 bits, so an accumulator holds a Q30 sum with 15 guard bits. Accumulator arithmetic wraps modulo 2^46, and only NORM saturates.

Global lane g (0 to 31) is lane g mod 4 of slice g div 4. Each slice has 32 accumulator rows, and row r of slice s holds four accumulators, one for each lane.

Each slice has two vector banks of 256 words, physical bank 0 and bank 1. One is the load bank and the other the compute bank, as the role bit R says (load bank = R, compute bank = 1 - R). Reset sets R to 0. Each slice also has two 64-bit operand registers, B0 and B1.

Operation model
---------------

The unit executes operations one at a time, in the order accepted, as far as anything visible at the ports shows: every bank word, accumulator, operand register, role bit, stored beat and flag comes out as if each operation finished before the next one started. The only exception is the pattern table, which the fabric side writes asynchronously (see Pattern table). Where this document says that an operation waits, the wait delays it and everything behind it, but changes no result.

Operations are executed by all eight slices together. An operation that names a word address, row or lane acts on that word, row or lane in every slice.

Operation word
--------------

Fields that an operation does not use are ignored. Opcodes 8 to 15 are illegal: they set ``status_err`` and have no other effect.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used by
     - Meaning
   * - 95:92
     - ``opcode``
     - all
     - 0 NOP, 1 MAC, 2 BLOAD, 3 PERM, 4 NORM, 5 SWAP, 6 LOAD, 7 STORE
   * - 91:84
     - ``count``
     - MAC, PERM, NORM, LOAD, STORE
     - Number of elements minus one (1 to 256 elements)
   * - 83:75
     - ``addr``
     - MAC, BLOAD, NORM, LOAD, STORE
     - Word address (bits 82:75), or sample address in a complex MAC (bits 83:75)
   * - 74:69
     - ``acc``
     - MAC, PERM, NORM
     - Row (bits 73:69), or complex accumulator index in a complex MAC (bits 74:69)
   * - 68:64
     - ``dst``
     - PERM
     - Destination row
   * - 63:61
     - ``pattern``
     - PERM
     - Pattern table entry
   * - 60:59
     - ``bsrc``
     - MAC
     - Operand B: 0 is B0, 1 is B1, 2 is the crossbar word, 3 is illegal (sets ``status_err``, no other effect)
   * - 58
     - ``bbuf``
     - BLOAD
     - Target register: 0 is B0, 1 is B1
   * - 57
     - ``bhalf``
     - complex MAC
     - Complex value of B0 or B1 used (sample 0 or 1 of the register)
   * - 56:55
     - ``xmode``
     - MAC with bsrc 2, BLOAD
     - Crossbar source slice for slice d: 0 is d, 1 is (d + xk) mod 8, 2 is xk, 3 is d XOR xk
   * - 54:52
     - ``xk``
     - as xmode
     - Crossbar parameter
   * - 51
     - ``cplx``
     - MAC
     - 1 for complex mode
   * - 50
     - ``clr``
     - MAC
     - Write the product instead of adding it
   * - 49
     - ``last``
     - MAC, PERM
     - Final writes of a block, counted into the block exponent
   * - 48
     - ``newblk``
     - MAC, PERM
     - Start a block: clear the block exponent before this operation's writes
   * - 47
     - ``move``
     - PERM
     - Leave out the own term
   * - 46
     - ``bfp``
     - NORM
     - Take the shift from the block exponent
   * - 45:41
     - ``shift``
     - NORM
     - Shift when bfp is 0 (0 to 31)
   * - 40
     - ``brole``
     - BLOAD
     - Bank read: 0 is the compute bank, 1 is the load bank
   * - 39:0
     -
     -
     - Reserved, ignored

Below, ``n`` is ``count`` + 1, ``j`` runs from 0 to n - 1 in order, C is the compute bank, L the load bank, and src(d) the crossbar source of slice d. Word addresses wrap modulo 256, sample addresses modulo 512, rows modulo 32 and complex accumulator indices modulo 64.

MAC, real mode
   For each j, with word w = addr + j and row r = acc + j, every lane l of every slice s computes p = x * y, where x is lane l of word w of bank C in slice s and y is lane l of B0, B1, or (bsrc 2) word w of bank C in slice src(s). The accumulator becomes p if ``clr`` is set, else its old value plus p.

MAC, complex mode
   For each j, with sample address a = addr + j, word w = a div 2, sample h = a mod 2, index c = acc + j, row r = c div 2 and pair p = c mod 2, every slice takes x as sample h of word w of its bank C and y as complex value ``bhalf`` of B0 or B1, or (bsrc 2) sample h of word w of bank C in slice src(s). It computes re = xr*yr - xi*yi and im = xr*yi + xi*yr exactly (33 bits) and adds them, or writes them if ``clr`` is set, to lane 2p and lane 2p + 1 of row r. The other two lanes of the row keep their values.

BLOAD
   Register B0 (``bbuf`` 0) or B1 of every slice d takes word ``addr`` of slice src(d), read from its compute bank (``brole`` 0) or load bank.

PERM
   The operation takes pattern entry ``pattern`` as it starts, and uses it for all its rows. For each j, with source row r = acc + j and destination row t = dst + j, let v0[g] be lane g of row r. Level k (0 to 4) gives v(k+1)[g] = v(k)[g XOR 2^k] where select bit k of lane g is set, else v(k)[g]. Then lane g of row t becomes v5[g] plus own[g], where own[g] is v0[g], or -v0[g] where the sign bit of lane g is set, or 0 if ``move`` is set. All lanes of row r are read before any lane of row t is written. Levels 0 and 1 exchange lanes inside a slice, and levels 2, 3 and 4 exchange them between slices s and s XOR 1, 2 and 4.

NORM
   For each j, with row r = acc + j and word w = addr + j, every lane l of every slice s takes the accumulator v and writes y to lane l of word w of bank L. With shift S (the ``shift`` field, or the block shift if ``bfp`` is set), y is (v + 2^(S-1)) >> S for S > 0 and v for S = 0, arithmetic and without overflow, then limited to the range -32768 to 32767. Any limited lane sets ``status_sat``. The accumulators keep their values. ``status_exp`` shows S from the first row on.

SWAP
   The role bit R is inverted once every earlier bank access has completed.

LOAD
   The next n load beats, in order, are written to words addr + j of the bank that is the load bank when the LOAD starts. Slice s takes bits 64s+63 to 64s of each beat.

STORE
   Words addr + j of the bank that is the load bank when the STORE starts are sent as n store beats, in order. Beat word s comes from slice s.

NOP
   No effect.

Block exponent
--------------

Every accumulator write made by a MAC or PERM with ``last`` set is a final write. For a 46-bit value v, lsc(v) is the number of bits below bit 45 that equal bit 45 before the first that differs, from 0 to 45 (45 for 0 and -1). The block exponent E is the smallest lsc over the final writes made since the most recent operation with ``newblk`` (written lanes only), and 45 if there were none. Reset sets E to 45. The block shift is max(0, 30 - E). It maps the largest final value of the block to 16 significant bits, so a block that grew keeps its top bits, and a block of small values keeps more fraction bits than the plain Q30 to Q15 shift of 15 would. Rounding can still carry the largest value of a block just past 32767, where it is limited and sets ``status_sat``. A NORM with ``bfp`` set waits until E includes every final write of earlier operations. A STATUS read while final writes are in flight may show E with any of them counted.

Rates and latencies
-------------------

The numbers below hold when no other rule makes an operation wait. Each operation is broken into micro-operations, one per element, and one micro-operation issues per cycle. The first micro-operation of an operation issues in the cycle after the last one of the operation before it.

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
     - Peak rate over eight slices
   * - MAC, real, B from B0 or B1
     - n
     - 32 real MACs a cycle
   * - MAC, real, B from the crossbar
     - n
     - 32 real MACs a cycle, pairing one word address in two slices
   * - Vector times vector held in one slice (BLOAD then a one-element MAC per word)
     - 2 a word
     - 16 real MACs a cycle
   * - MAC, complex
     - n
     - 8 complex MACs a cycle
   * - BLOAD, SWAP, NOP, LOAD
     - 1
     -
   * - PERM, NORM, STORE
     - n
     - one row or beat a cycle
   * - Load beats
     - 1 a beat
     - 512 bits a cycle, alongside other operations

The latencies that follow are upper bounds, and the dependent spacings are exact.

- A MAC micro-operation reads its bank word in cycle 0 and writes its accumulators at the edge of cycle 9, whether B comes from its own slice or another.
- A PERM micro-operation reads its row in cycle 0 and writes its destination row at the edge of cycle 6.
- A PERM whose source or destination row, or a NORM whose row, has a write in flight waits for it. A PERM on a row that the PERM before it wrote therefore issues exactly 7 cycles after that PERM, and one on a row written by a MAC exactly 10 cycles after that MAC micro-operation.
- MAC micro-operations never wait for each other. Back-to-back accumulation into one row is forwarded.
- A PERM or NORM also waits one cycle at a time while its accumulator read would meet that of a MAC issued 7 cycles earlier, or its write that of a MAC issued 3 cycles earlier.
- NORM, STORE and a BLOAD from the load bank wait until no LOAD has beats outstanding and every accepted beat is written. A LOAD waits while a NORM write is in flight or another LOAD has beats outstanding. SWAP waits until no LOAD has beats outstanding and every bank access in flight has completed.
- A PERM with ``newblk`` waits one cycle at a time while a MAC with ``last`` issued up to 2 cycles earlier has not written its accumulators.
- A PERM with ``last`` waits one cycle at a time while a MAC micro-operation with ``newblk`` issued up to 2 cycles earlier has not written its accumulators. With the write-port wait above, such a PERM issues exactly 4 cycles after that micro-operation when nothing else holds it (5 cycles after a complex MAC's first issue with ``LANES`` = 2, whose second issue holds the write port).
- A STORE reads one word a cycle while the store buffer has room, so ``st_ready`` held low stops it and the operations behind it.

``status_busy`` is 1 while an operation is queued or executing, a micro-operation is in flight up to its last write, a LOAD has beats outstanding or buffered, or store beats wait in the store buffer. It is registered. It rises at the first rising ``clk`` edge after the edge that accepts an operation, stays 1 while that operation or any operation behind it is queued or executing, and falls one cycle after the last of the conditions above ends. When ``status_busy`` falls, ``status_sat``, ``status_err`` and ``status_exp`` are final, and E is final 3 cycles later. The difference between the cycles from the first ``op_valid`` to ``status_busy`` falling for two sequences that differ by one operation is the spacing of that operation.

Load and store ports
--------------------

The ports follow the usual valid and ready rules: a source holds valid and its data until the beat is taken, and valid never waits for ready. ``ld_ready`` is 1 only while a LOAD has beats still to be accepted and the load buffer has room, so beats sent without a LOAD wait. ``op_ready`` is 1 while the operation queue (at least four entries) has room. ``st_valid`` stays 1 with the same data until ``st_ready`` takes the beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Load beat and NORM write on one word
     - Program order. A NORM after a LOAD waits for all the LOAD's beats, and a LOAD after a NORM waits for its writes
   * - STORE of a word that an earlier LOAD or NORM writes
     - The STORE waits and sends the new word
   * - SWAP while load beats are outstanding, a NORM write is in flight or store beats are held by ``st_ready``
     - SWAP waits. Every access keeps the physical bank it started with
   * - BLOAD into a register that earlier MACs still use
     - Program order. The earlier MACs use the old value and later ones the new value, with no wait
   * - Two operations on one accumulator row
     - Program order, by the waits above
   * - Commit of a pattern entry while PERMs run
     - A PERM uses the whole entry as it was either before or after the commit. Which one is free, since the fabric and core clocks are asynchronous. No PERM sees a mix
   * - ``status_sat`` or ``status_err`` set in the cycle that a CLEAR write clears it
     - The flag stays set
   * - Reset of one domain during an AHB access
     - See Resets

Registers
---------

The AHB-Lite slave takes a transfer when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high. It does not read ``ahb_trans[0]``: NONSEQ and SEQ transfers are handled alike, and IDLE and BUSY transfers get the zero-wait OKAY response and change nothing. The slave decodes ``ahb_addr`` as a byte address. Only word transfers (``ahb_size`` = 2) to word-aligned addresses are legal. Any other transfer, and any transfer to an address not listed, gets the two-cycle ERROR response and changes nothing. Writes to read-only registers are ignored, and reads of write-only registers return 0. ID answers from the fabric side with no wait state. Every other register lies in the core domain and is reached through a request and acknowledge handshake, which inserts wait states (at most 16 ``hclk`` cycles when both clocks run at speed).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x564D4143
   * - 0x004
     - STATUS
     - RO
     - Bit 0 busy, bit 1 sat, bit 2 err, bits 12:8 ``status_exp``, bits 21:16 the block exponent E
   * - 0x008
     - CLEAR
     - WO
     - Writing 1 to bit 1 clears sat, to bit 2 clears err. Other bits are ignored.
   * - 0x010 to 0x024
     - SHADOW0 to SHADOW5
     - RW
     - Shadow pattern entry, six words
   * - 0x028
     - COMMIT
     - WO
     - Copies the shadow entry into table entry bits 2:0. Other bits are ignored.

Pattern table
-------------

The table has eight entries of 192 bits. Word k of an entry (SHADOWk) holds, for k = 0 to 4, the select bits of level k, bit g for lane g, and word 5 holds the sign bits, bit g for lane g. Writing COMMIT copies the whole shadow entry into one table entry in a single core cycle. The shadow and the table keep their contents through both resets and are undefined after power-up until written.

Two standard patterns:

- Radix-2 butterfly across lanes distance 2^k: select bits of level k all set, other levels clear, and sign bits set on the lanes whose bit k is 1. Lane g of the result is v[g] + v[g XOR 2^k] for bit k of g clear and v[g XOR 2^k] - v[g] for it set.
- Radix-4 exchange at levels k and k+1: lane g takes lane g XOR (m << k) for m = 1, 2 or 3. Set the select bits of level k in lanes where bit 0 of m is 1 and those of level k+1 where bit 1 of m is 1. Three PERMs with m = 1, 2 and 3 bring every partner of a radix-4 butterfly to each lane.

Resets
------

Both resets are asynchronous at the port and synchronous inside.

.. list-table::
   :header-rows: 1

   * - Event
     - Core (``rst_n``)
     - Fabric (``hresetn``)
   * - Minimum pulse
     - 8 ``clk`` cycles, with ``hclk`` running
     - 4 ``hclk`` cycles, with ``clk`` running
   * - Clocks
     - Either clock may run slower than rated, at any ratio, and may stop outside a reset. A core reset must also last at least 3 ``hclk`` cycles.
     - as for the core
   * - Takes effect (ports in reset)
     - at the 4th rising ``clk`` edge after ``rst_n`` falls
     - at the 3rd rising ``hclk`` edge after ``hresetn`` falls
   * - Ends
     - at the 4th rising ``clk`` edge after ``rst_n`` rises
     - at the 3rd rising ``hclk`` edge after ``hresetn`` rises
   * - Cleared
     - operation queue, sequencer, micro-operations in flight, load and store buffers, R, ``status_*``, E
     - the AHB data phase and the handshake
   * - Kept
     - vector banks, accumulators, B0 and B1, pattern table and shadow
     - everything in the core domain

While the core is in reset, ``op_ready``, ``ld_ready`` and ``st_valid`` are 0. An operation or load beat accepted after ``rst_n`` falls and before the reset takes effect is discarded, and a store beat offered then may or may not be the last one offered. The ports accept transfers again from the first cycle after the reset ends, and an operation accepted then executes normally.

An AHB access to a core-domain register while the fabric side sees the core in reset gets the ERROR response and raises no request. An access to a core register whose address phase ends at one of the first 3 rising ``hclk`` edges after the core reset ends may still get ERROR. If the fabric side sees the core in reset before it has seen the core's acknowledge of an access, that access also ends with ERROR. Such a write may or may not have taken effect, and such a read returns undefined data. An access whose acknowledge the fabric side saw first completes normally, even if the core's reset follows. An access is never repeated after a reset of either side.

A fabric reset alone leaves the core running and the pattern table intact. A write in progress when ``hresetn`` falls may or may not take effect. While the fabric logic is still in reset after ``hresetn`` rises, the address phase is still captured. An access that starts in the first cycle after ``hresetn`` rises is therefore accepted, held with ``ahb_readyout`` low until the logic is ready and the handshake is idle, and then performed normally.

Two lanes
---------

A unit built with ``LANES`` = 2 has the same ports, registers, operation word and pattern table layout, and everything above holds except what this section states. It has 16 global lanes, and global lane g is lane g mod 2 of slice g div 2, so a row of slice s holds two accumulators.

- MAC, real mode: only lanes 0 and 1 exist, and samples 2 and 3 of a word (bits 63 to 32) are not read.
- MAC, complex mode: c = acc + j wraps modulo 32 (bit 74 is ignored), row r = c, and the real result goes to lane 0 and the imaginary result to lane 1. The row has no other lanes.
- PERM: there are levels 0 to 3. Levels 1, 2 and 3 exchange lanes between slices s and s XOR 1, 2 and 4. SHADOW4 and bits 31 to 16 of every pattern word are ignored. The standard radix-2 pattern exists for k = 0 to 3 and the radix-4 exchange for k = 0 to 2.
- NORM writes lanes 0 and 1 as samples 0 and 1 of the word (bits 31 to 0) and writes 0 to bits 63 to 32.

Rates and latencies hold for each micro-operation as stated, with these rates:

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
     - Peak rate over eight slices
   * - MAC, real, B from B0, B1 or the crossbar
     - n
     - 16 real MACs a cycle
   * - Vector times vector held in one slice
     - 2 a word
     - 8 real MACs a cycle
   * - MAC, complex
     - 2n
     - 4 complex MACs a cycle
