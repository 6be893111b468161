=========================
Chitral-PTW Design Review
=========================

Before design work the plan was read against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries, the clock and power plans, and the design's own
hazards. Each fault that could be shown with a failing case is listed below
with its fix and the test or run that covers it. Rows R1 to R10 and M1 to M4
come from that reading of the plan, rows S1 to S6 from a second reading
of the specification, and rows V1 to V6 from a reading of the per-set victim
state and the applied flag of release 1.1 against the requirements, with a
unit bench of the walk cache against a model of the Specification. Testbench runs are named by their ``+test`` argument,
sign-off runs by their check names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four back-to-back requests for one new page, the fourth finding both
       merge slots full, or any miss while every walker was busy, held the
       in-order pipeline. Hits behind it went past 8 cycles, and the walker's
       fill then found no SRAM slot, so the slice hung.
     - serious
     - An accepted request never stalls. A miss that can't merge or allocate
       goes to an eight-entry miss buffer and is replayed in a reserved slot.
       The registered ``rp_req_ready`` falls before the buffer can overflow,
       and each fill reserves its slot.
     - ``+test=review`` (four requests to one new page then hits, all
       walkers busy with hits mixed in), ``+test=workload``
       (``hit_latency_max_cycles``)
   * - R2
     - Walk completions used only the slots that misses left. One walk with
       two merged requests, followed by a long run of hits, left two
       completions waiting without bound.
     - serious
     - A walk's first completion rides the slot of its fill, and the oldest
       queued completion forces a one-cycle drop of ``rp_req_ready`` after
       16 cycles.
     - ``+test=review`` (one walk with two merges, then 2,000 cycles of hits)
   * - R3
     - Plain round robin at the slice and spine arbiters let a chain's next
       read wait behind first reads of five other slices and 23 walkers, so
       it left at edge 11 or later against the bound of 7.
     - serious
     - Continuation reads have strict priority over first reads at both
       arbiters.
     - ``+test=workload`` (``chain_read_gap_max_cycles``)
   * - R4
     - The walk cache is indexed by bucket. A walk for another key that had
       read bucket B's head wrote the old head back after an invalidation had
       cleared B, and a later request for the invalidated key followed the
       unlinked entry to an old translation. A walk started during a domain
       sweep had the same hole.
     - serious
     - Every walk in flight at an invalidation loses the right to fill the
       walk cache, walk-cache lookups wait for the clear, and done waits for
       those walks.
     - ``+test=invalidate`` (two keys in one bucket, the invalidation between
       a head read and its return, then a request for the invalidated key),
       message model
   * - R5
     - A write request merged onto a walk started by a read took the walk's
       single status, so a write was allowed on a read-only page.
     - serious
     - Each waiting slot keeps its own permissions, and each completion's
       status is checked against them.
     - ``+test=review`` (read and write requests to one read-only page
       merged on one walk)
   * - R6
     - After a core reset alone, read data from before the reset could reach
       new walks with the same ARID, which then followed wrong chains.
     - serious
     - The AXI4 interface is reset by ``rst_n`` at both ends, so the fabric
       holds no read across a core reset. The integration notes require it
       and the testbench's memory model is reset the same way.
     - ``+test=resets`` (core reset with reads outstanding, then new walks
       on the same walkers)
   * - R7
     - A register reset alone during an invalidation let the next command take
       the old command's acknowledge and be reported done without running.
     - serious
     - After its reset the register side accepts no command until the core's
       synchronized busy and acknowledge levels are both low.
     - ``+test=resets`` (register reset at each cycle of an invalidation's
       crossing, then a new invalidation whose effect is checked)
   * - R8
     - A slice outline of 140 x 100 um could not hold about 6,500 flops and
       50,000 cells at 63% beside 6,340 um2 of SRAM, and the channel between
       the SRAM pairs was below the 14 um tap limit.
     - serious
     - The slice is sized from the synthesized area by rule, with channels
       between SRAM pairs wide enough for taps.
     - sign-off ``size`` and ``placement`` at the slice, the project's
       utilization check on the first synthesis
   * - R9
     - Ungated input-capture registers near the slice clock pin sat about
       200 ps ahead of the gated port registers, outside the window that
       sign-off allows for port registers on ASAP7.
     - serious
     - Every port register is balanced to the gated leaves. Only the root
       gate's enable is early, and that path is timed and reported on its
       own.
     - sign-off ``clocks`` and ``slack`` at the slice, the project's flat
       timing check at the top
   * - R10
     - A 1.6% share of the drop for the top was below what a checkerboard bump
       array gives at the expected power density, while 0.8% for a slice was
       more than it needs.
     - serious
     - The shares are 1.8% for the top and 0.6% for a slice, with a dense M8
       and M9 mesh fed across each bump's pad.
     - sign-off ``ir`` at both levels, first on the top grid before routing
   * - M1
     - A request that read its set just before a fill started a second walk
       for the same key and filled a second way.
     - minor
     - Fills are forwarded to the compare stage, and a walker keeps its key
       in the miss check until its fill has passed that stage.
     - ``+test=review`` (a request for a key two cycles before its fill)
   * - M2
     - A parity error left the bad way valid, so a set could hold one key
       twice.
     - minor
     - The fill goes into the way with the parity error.
     - ``+test=review`` (parity error injected through the SRAM model, then
       two lookups)
   * - M3
     - The chain-loop table counted edges differently from the lookup table.
     - minor
     - Both tables count from the capture at edge 0, and both bounds are
       measured between the handshakes at the pins, at the edges that sample
       them.
     - ``+test=workload`` (both figures: a hit takes 6 cycles against 8, and
       the chain-read loop 6 against 7)
   * - M4
     - The planned 63% and sign-off's ``utilisation_pct`` count different
       areas.
     - minor
     - The 63% is standard-cell utilization over the core less the macros,
       and both figures are reported.
     - the project's floorplan check
   * - S1
     - A walk that started from a cached bucket head never saw an entry that
       software had since linked at the head, so a new mapping was reported
       as a translation fault until an invalidation.
     - serious
     - A walk from a cached head that ends in a translation fault rereads the
       head, refreshes the walk cache and walks once more before it reports
       the fault. Software may link new entries without invalidating.
     - ``+test=faults``
   * - S2
     - With one read-request register per slice, a first read waiting for the
       spine blocked a continuation behind it and broke the chain-read bound.
     - serious
     - Separate continuation and first-read channels, both seen by the spine
       arbiter, continuations first. A continuation that finds its channel
       busy waits in its walker, lowest walker index first.
     - ``+test=workload`` (``chain_read_gap_max_cycles``)
   * - S3
     - A synchronous reset can't reach flops behind a clock gate that is
       closed, so a slice that started with its root gate closed stayed in a
       random state through reset.
     - serious
     - The slice's reset is part of the enable of the root gate and of every
       leaf gate that feeds flops with a reset, and the gates stay open until
       the post-reset clear has started.
     - ``+test=resets`` from a random start, sign-off ``gatesim`` from random
       starts
   * - S4
     - A configuration change was only safe with idle walkers, and nothing
       made them idle, so a walk could use a new table base halfway through
       its chain.
     - serious
     - A ``cfg_hold`` and ``cfg_idle`` handshake drains every slice, loads
       the new values, clears the TLB and walk cache, then resumes. The
       register access is acknowledged only then.
     - ``+test=config``
   * - S5
     - Walkers freed by finishing walks could all be taken by new misses, so a
       miss in the miss buffer waited without bound.
     - serious
     - While the miss buffer holds a miss that needs a walker, the next free
       walker is reserved for the oldest such entry, and new misses that need
       one queue behind it.
     - ``+test=review``
   * - S6
     - An invalidation could be reported done while completions carrying old
       translations still waited in the pipeline or the completion queue.
     - serious
     - Done also waits until every completion that was in the lookup
       pipeline, in the completion queue or held by a walk at the apply edge
       has left the ``rp_cpl`` pins.
     - ``+test=invalidate``
   * - V1
     - With the applied flag set at the edge that clears the busy flag, the
       two cross into ``reg_clk`` on separate synchronizer bits. A
       ``reg_clk`` edge a few picoseconds after that ``clk`` edge can settle
       busy to its new value and applied to its old one, and the next
       ``STATUS`` read shows the update finished and not applied (0x0), the
       read after it 0x8. A model of the synchronizer that settles either way
       inside a 20 ps window showed it for 4 of 12 settlings at one phase.
     - minor
     - The spine clears the busy flag one ``clk`` edge after it sets the
       applied flag. The Specification, section Configuration update, says
       so.
     - own check ``check-status-sync`` (300 ``reg_clk`` phases, four
       settlings each; fails as ``check-status-sync-bad`` when busy clears
       at the edge that sets applied), ``+also=applied``
   * - V2
     - The bench passed on release 1.0's single victim toggle, on the
       per-set victim state and on a copy with the victim rule reversed,
       and never checked when the applied flag rises.
     - minor
     - Runs that fail on release 1.0: the victim rule in two rounds of
       opposite lookup-count parity, and ``STATUS`` read back to back through
       two updates.
     - ``+also=victim``, ``+also=applied`` (see the verification plan,
       Walk-cache victim and the applied flag)
   * - V3
     - A bucket can be written into both ways, by two walks of one bucket
       whose lookups missed at different times. The Specification did not say
       which way a hit then uses, so a model that takes way 1 picks a
       different victim for the next miss in that set than the RTL.
     - minor
     - The Specification, section Walk cache, says that the lookup takes way
       0 and that way 0 is the way used. The RTL already did so.
     - the walk-cache model (``model/ptw_walk_cache.m``) reaches a bucket in
       both ways; no bench run does
   * - V4
     - The refresh of a refetch walk whose bucket was evicted meanwhile
       writes its zero head as an invalid entry into the way chosen for it,
       which can hold another bucket; that bucket then misses once. The
       Specification said a zero head is not written.
     - minor
     - The Specification, section Walk cache, gives the RTL's behaviour: the
       refresh writes the invalid entry, counts as a use, and can cost
       another bucket one head read. The RTL is unchanged.
     - not checked by a run (listed in the verification plan)
   * - V5
     - ``ptw_walk_cache`` used ``read_valid`` above its declaration, which the
       language does not allow and a stricter tool may reject.
     - minor
     - The set and write-way pipeline is written below the declaration.
     - the simulator's and Verilator's lint of the RTL
   * - V6
     - The victim text left open what the bit decides against a bad-parity
       way, the order of the access stage, what a dropped fill is, and the
       applied flag after an update that the register bridge runs again
       after a core reset.
     - note
     - The Specification, sections Walk cache and Configuration update, now
       states each.
     - ``+also=victim``, ``+also=applied``

