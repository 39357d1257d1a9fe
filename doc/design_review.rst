Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R8 come from the review of the first
plan, and rows C1 to C4 from a second review of the revised plan. Every fault
listed here has been fixed in the plan. The status names the covering run as
it stands in the run records and the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 14 30 7 26 14 6

   * - Row
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Results are lost at a stalled result port.
     - ``res0_ready`` stays low for 40 cycles while port 0 accepts a request
       every cycle. Banks never stall, so each new result overwrites the one in
       the result port register. Stopping ``fab0_ready`` from ``res0_ready`` is
       too slow and too late, with ten results in flight.
     - high
     - A 12-entry result queue at each result port, and a result credit for
       every granted request.
     - ``result_stall``
     - passes (result_stall)
   * - R2
     - A probe part can use a later probe's verdict.
     - Read for ownership A is denied and its part in bank 7 waits a cycle. B
       is granted one cycle after A. With one verdict held per bank, A's part
       reads B's grant, clears presence and sends nothing, so a holder is
       lost.
     - high
     - A 3-bit probe number, at most eight probes outstanding, and an
       eight-entry verdict table in each bank that a part reads by its number.
     - ``make model`` (pipeline model), ``probes``
     - passes (probes, make model)
   * - R3
     - Write-queue credits cap the rated throughput near 2.6 requests a cycle.
     - The way is known only at B5, so a slot had to reserve an entry in all
       four 4-entry way queues for the 9 to 10 cycles until its credit came
       back. A bank then admits about 0.44 directory slots a cycle against the
       0.675 needed.
     - high
     - 16-entry way queues and a 12-entry eviction queue, an occupancy report
       from each bank, and a hold only when the free entries fall below the
       slots still in flight.
     - ``workload``, ``holds``
     - passes (holds; workload with the fixed bank rotation, 4000). The
       workload with banks drawn at random misses 4000 for another cause
       (plan, Throughput)
   * - R4
     - SRAM contents are undefined after reset.
     - Gate-level runs start the memories at random values or all ones, so
       every directory word looks valid with every host present and every grant
       bit is set. The kit's model ORs writes into X in the four-state run. A
       core reset in mid-traffic leaves queued updates half applied.
     - high
     - An initialization sweep of 256 cycles after every core reset, with the
       fabric ports not ready and APB held. The four-state run uses a memory
       model whose writes replace the word.
     - ``core_reset``, gate-level runs from random and all-ones starts, the
       four-state Icarus run
     - core_reset passes; four-state and gate-level runs open
   * - R5
     - The fabric ports reopen before the APB write completes.
     - The core writes the table and acknowledges, but ``apb_ready`` follows 20
       to 30 ns later through the synchronizers. Up to 120 requests accepted
       before the transfer completes already use the new value.
     - medium
     - A four-phase handshake. The ports stay stopped until the core sees the
       request withdrawn, after ``apb_ready``.
     - ``table_writes``
     - passes (table_writes)
   * - R6
     - Two reads for ownership granted in one cycle are probed in opposite
       orders.
     - Hosts 1 (bank 0) and 5 (bank 1) ask for ownership of one block in the
       same cycle. Each bank sees its own probe first, each probe clears the
       other requester, both are granted and invalidated, and the directory
       records neither.
     - medium
     - At most one read for ownership is granted a cycle.
     - ``make model`` (message model), ``probes``
     - passes (probes, make model)
   * - R7
     - The spine cannot carry its east-west buses in 40 um.
     - M7 is vertical and the banks own M1 to M6, so every east-west wire runs
       in the spine on M4 and M6. Beside the west banks 1,237 wires cross,
       and a 40 um spine gives about 930 usable tracks once its own cells,
       repeaters and clock trunk take their share.
     - medium
     - The spine height follows from the project's own count, 1,237 wires at
       the cut beside the west banks, which gives 54.0 um.
     - global route of the top's floorplan, with overflow and congestion in
       its run record
     - holds at global route (record top_place_trial)
   * - R8
     - The port registers' skew bar is tighter than the domain skew target.
     - The domain allows 100 ps of skew, but each level's port registers must
       stay within 50 ps of that level's mean clock arrival at every corner.
       West and east port groups 100 ps apart fail.
     - low
     - The port registers are fed from matched branches at the spine's middle
       and kept within 50 ps of the mean.
     - clock checks of sign-off at both levels, the skew and insertion-delay
       script
     - bank 18 ps (record bank_route_1); top open
   * - C1
     - An eviction can leave after a probe message that it must precede.
     - Bank 0 evicts a block held by host A, and the eviction waits in the
       bank's queue. Host B's read for ownership of that block then probes bank
       0, which no longer holds it, so the probe message leaves first without
       A. A's stale copy survives B's ownership.
     - high
     - A bank sends its probe answers and evictions in the order it made them.
       An eviction that reaches the top before a probe's last answer leaves the
       invalidation port before that probe's message.
     - ``make model`` (message model), ``probes``
     - passes (probes, make model)
   * - C2
     - Probe reservations can deadlock a bank held by evictions.
     - Reads for ownership reserve every place of the invalidation output
       queue. A bank whose eviction queue is full finds no place for its
       evictions, so it never drains, never takes its probe parts, and the
       probes never complete.
     - high
     - A 16-place output queue, with eight places that probes may reserve and
       eight kept for evictions, one credit for each bank.
     - ``make model`` (deadlock check of the message model),
       ``result_stall``
     - passes (result_stall, make model)
   * - C3
     - An uncorrectable word in a probed bank can silently drop a holder.
     - A probe part meets an uncorrectable word in the set. If that word held
       the block, its presence bits are lost, and the mask leaves out a host
       that still has a copy.
     - high
     - That bank answers with all four of its hosts and the message is
       PROBE_UNC. The word is never allocated or rewritten until the next core
       reset.
     - ``ecc``
     - passes (ecc, make model)
   * - C4
     - An APB reset can change a write while the core carries it out.
     - ``presetn`` falls while the core is acting on a table write. The
       address, data and direction registers reset or change under it, and the
       core writes a mixture of two transfers.
     - medium
     - Address, data and direction are held in ``pclk`` registers without
       reset, loaded only when the request, the synchronized acknowledge and
       the core's synchronized copy of the request are all low. The core
       applies a write whole or not at all.
     - ``apb_reset``, which sweeps the APB reset across the core's write
       window
     - passes (apb_reset)
   * - P1
     - The hold window was one decision short.
     - With ``inv_ready`` held low and reads that evict sent to one bank, the
       arbiter counted the directory slots of nine cycles while a bank's fill
       report could not yet show ten, and the eviction queue overflowed.
     - high
     - The arbiter counts every directory slot that the report cannot yet
       show, and works the headroom out a cycle ahead.
     - ``result_stall``, ``holds``
     - passes
   * - P2
     - RTL checks fired before the reset had acted.
     - From an all-ones or random start the reset synchronizer passes a high
       reset for two cycles, and the top's assertions judged bank outputs that
       no reset had cleared yet.
     - low
     - The assertions are checked only from the fourth cycle in a row with
       the synchronized reset low. A random start gives the three flops of
       the reset pipeline at most three random cycles ahead of the bench's
       reset, and a single low cycle among them had armed the checks.
     - gate-level runs from random and all-ones starts
     - closed: with the first rule every run on the bank's netlist passed from
       all ones and seeds 1 and 3, and stopped at 3000 ps from seed 2 (run
       bank-route-3). With the second, the twelve runs pass from all four
       starts on the same netlist (run bank-route-4)
   * - P3
     - Writes on a shared decoder read the directory.
     - A write to a shared region reported SHR and could correct and write
       back a directory word, although a write does not use the directory.
     - low
     - Writes take no directory lookup.
     - ``opcodes``, ``latency``
     - passes
   * - P4
     - The grant reached the port stages too late.
     - At placement every failing endpoint of the top was on the grant from
       the hold window through the arbiter to the port stages' skid, ready
       and clock-gate enables at the west edge (-57 ps at SS).
     - medium
     - The port stage takes only whether the decode register is free, which
       selects between terms that are ready before it. The skid loads on
       every accept behind a valid head, and the arbiter reads its own copies
       of the decode valid bit and the window's newest bit.
     - all bench runs (traces unchanged cycle for cycle), runs top-place-3
       and top-route-2
     - passes with the bank's views (+4.2 ps at placement, +3.0 ps after the
       top's ECO stage); flat timing reads -13.3 ps on two paths from the
       launch stage into banks 3 and 7, which stay open
   * - P5
     - The bank's clock insertion left the top no room.
     - The bank's registers arrived 249 ps mean after its clock pin at SS,
       over its 200 ps share, so with a 350 ps trunk the last bank registers
       came past the 600 ps limit.
     - medium
     - The bank's clock buffers and gates are SLVT.
     - runs bank-route-3 and top-route-2 (flat clock check)
     - passes (217 ps mean, 246 ps most; flat insertion 576.5 ps and skew
       96.4 ps at SS on the final top)
