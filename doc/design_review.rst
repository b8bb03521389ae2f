Design review
=============

The plan was reviewed twice before design work by readers who had only the requirements and the plan, working concrete cases through it. Each row gives the case that failed on the plan, its severity, the fix now in the specification (the Nellore-VMAC interface and plan) or the reason for none, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=fir`` is ``+test=fir``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Multiplies read the accumulators at cycle 7, PERM and NORM at cycle 0. With multiplies streaming, a PERM issued 10 cycles after the first one reads its row at the same edge as the fourth multiply, and one of them gets the other's word.
     - high
     - One reservation table for the accumulator read and write ports with each pipeline's cycles, stated as hold rules 1 to 3 of the sequencer (plan, section Sequencer).
     - bench ``test=reserve``: a PERM 7 cycles after an unrelated MAC, and four MACs followed by an independent PERM, against the model
   * - DR-2
     - The load source pauses after beat 40 of 48 while a SWAP waits in the queue. The SWAP issues, the next block reads stale words 41 to 47, and the late beats land in the wrong bank. A NORM write in flight and stores held by ``st_ready`` fail the same way.
     - high
     - SWAP waits for every outstanding load beat and every bank access in flight, and every access carries its physical bank (hold rules 5 and 6).
     - bench ``test=swap``: SWAP right after NORM, SWAP during ``ld_valid`` gaps, ``st_ready`` low for 5,000 cycles
   * - DR-3
     - A toggle handshake split across two separately reset domains. A fabric reset after a completed write makes the core see a new request, a core reset replays the last access, and an access in the first cycle after reset completes at once. The reset's latency was not stated.
     - high
     - Four-phase handshake. The core acts on a rising request only, after seeing it low since its own reset. The core's reset state is synchronized into the fabric, which ends affected accesses with ERROR. Reset latency, minimum pulse and the fate of transfers accepted before the reset takes effect are stated (interface, section Resets).
     - bench ``test=reset_core`` and ``test=reset_fabric``, each reset alone in mid-traffic, with an access in the first cycle after it ends; the four-state reset simulation
   * - DR-4
     - A pattern entry changed by several AHB writes is used half-written by PERMs issued in between, or torn inside one operation.
     - medium
     - AHB writes go to a shadow entry, and COMMIT copies it in one core cycle. A PERM takes its whole entry at its start.
     - bench ``test=rewrite``: pattern rewrite while dependent PERMs stream, each result equal to the old or the new entry's
   * - DR-5
     - LANES = 3 leaves permute partners missing and a complex multiply without four multipliers. LANES = 2 puts level 1 across slices.
     - medium
     - Legal LANES are 2 and 4, and an elaboration check rejects any other. With LANES = 2, level 1 lies in the spine and a complex multiply takes two cycles.
     - elaboration of the slice with LANES = 3 failing and with LANES = 2 passing (``make lanes-check``), and the bench built with LANES = 2 (``make bench-lanes2``: fir, rates, permute, random)
   * - DR-6
     - West-end port registers on a clock that runs from the west edge to the central root and back reach the port 330 to 400 ps late, so outputs with 455 ps of external delay fail if insertion delay counts.
     - rejected
     - Not a fault: port budgets count from the mean clock arrival at the registers, and integration balances the unit's insertion delay (at most 600 ps). The port registers hang on the column-0 spine tap and must lie within 5% of the period of the mean.
     - sign-off timing (clocks and sdc) at the top; insertion delay in the flat-timing script
   * - DR-7
     - The spine was sized at the centre line. The busiest cut is between columns 0 and 1, with about 3,085 wires, against 2,312 tracks in a 36 um spine.
     - medium
     - Spine height derived from the wire count at every column cut, 48 um at the first cut, with M6 over the slices counted after the power vias.
     - top global route: overflow per layer and nets per column cut at spine heights of 48, 64 and 72 um, run 003; overflow of every fifth round by column cut (``make vmac-cuts``) at 86.40 um, run 008, and at 97.20 um, run 010, all at the centre cut
   * - DR-8
     - The workload window includes the first 80 load beats and the final drain. With one FIR block the figure reads 92.9 to 93.5%.
     - medium
     - The workload is 8 blocks, with fill and drain in the derivation (plan, section Throughput).
     - bench ``test=fir``, goal ``bench_fir_utilization_pct`` of at least 94
   * - DR-9
     - Counting the plan's registers and selects gives about 14,000 cells per slice and 23,000 to 25,000 for the spine, not 21,000 and 18,000.
     - low
     - The first synthesis decides the counts. LANES stays at 4, and the sizes in the documents are corrected, never padded or cut.
     - first synthesis cell counts, runs 002 (slice, 23,450) and 003 (spine, about 35,400)
   * - DR-10
     - A running minimum of leading-sign counts over every accumulator write keeps the partial sums' magnitude. A filter that cancels a strong component leaves outputs with about 5 significant bits.
     - medium
     - Leading signs are counted only on final writes (``last``), and the minimum is cleared by ``newblk``.
     - bench ``test=cancel``: cancelling filter against the model's block exponent; bench ``test=permute``, its last part: E and a NORM with ``bfp`` over a PERM with ``last`` issued 0 or 1 cycles after a MAC with ``newblk``, real and complex
   * - DR-11
     - A real-mode vector times vector reads two words per MAC from banks read once a cycle, so it runs at 16 MACs a cycle, not 32.
     - medium
     - The rate of each operation is stated (interface, section Rates and latencies).
     - bench ``test=rates``: held operand, crossbar operand and vector times vector, each rate measured
   * - DR-12
     - After ``hresetn`` rises the fabric logic stays in reset for two more edges. A NONSEQ write in the first cycle, with HREADY high from another slave, ends its address phase uncaptured, and the data phase later answers OKAY for a write that never happened.
     - high
     - The address phase is captured during the internal reset, and the data phase is held until the logic is ready, then performed.
     - bench ``test=reset_fabric``, with a bus whose HREADY is not this slave's
   * - DR-13
     - The top's static drop budget loads each slice with its SRAM power only (14 mW). The slice's logic is left out, so both levels can pass while the sum breaks 3%.
     - medium
     - The top's drop run loads each slice with its total power from the slice's own workload run, which is how sign-off loads a hardened block unless a macro power is given, spread over its supply pins.
     - top ``ir`` check with the slice's power, in runs/ (open until the first top sign-off run)
   * - DR-14
     - A STORE issued one cycle after a NORM of the same word passes every hold rule and sends the old word.
     - medium
     - STORE reads the load bank and waits until no NORM write is in flight and no load beat is outstanding (hold rule 5).
     - bench ``test=ahb`` (store after normalize of one word)
   * - DR-15
     - An AHB access waiting for the core when the core enters reset, and one that starts before the fabric sees that reset, end with neither a defined response nor a defined effect.
     - medium
     - Both end with ERROR, and such a write may or may not have taken effect (interface, section Resets).
     - bench ``test=reset_core``
