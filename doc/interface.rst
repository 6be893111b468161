=====================
Chitral-PTW Interface
=====================

This document gives everything that can be seen at the ports and registers of
``chitral_ptw`` and at the ports of ``ptw_slice``. The behaviour behind them is
in the Specification, whose sections are named where a rule comes from.

Top-level ports
===============

All root-port and AXI4 ports are synchronous to ``clk``, and the register port
to ``reg_clk``. Index ``i`` runs from 0 to 5, and root port ``i`` connects
straight to slice ``u_slice<i>`` with no register at the top.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``reg_clk``
     - in
     - 1
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, so that ``rst_n`` reaches the spine at
       the first ``clk`` edge and the slices at the third, and ``reg_rst_n``
       reaches the register block at the first ``reg_clk`` edge
   * - ``scan_in``
     - in
     - 52
     - bits ``8i+7:8i`` feed chains 0 to 7 of slice ``i``, bits 50:48 the
       spine's ``clk`` chains, bit 51 the spine's ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 52
     - same assignment as ``scan_in``
   * - ``rp<i>_req_valid``
     - in
     - 1
     - request valid
   * - ``rp<i>_req_ready``
     - out
     - 1
     - request ready, from a register
   * - ``rp<i>_req_domain``
     - in
     - 16
     - domain ID
   * - ``rp<i>_req_page``
     - in
     - 52
     - I/O virtual page number
   * - ``rp<i>_req_tag``
     - in
     - 10
     - request tag, returned with the completion
   * - ``rp<i>_req_perm``
     - in
     - 3
     - requested permissions ``{execute, write, read}``
   * - ``rp<i>_cpl_valid``
     - out
     - 1
     - completion valid for one cycle, no ready
   * - ``rp<i>_cpl_page``
     - out
     - 40
     - physical page, zero unless the status is OK
   * - ``rp<i>_cpl_tag``
     - out
     - 10
     - tag of the completed request
   * - ``rp<i>_cpl_status``
     - out
     - 2
     - 0 OK, 1 translation fault, 2 permission fault, 3 read error
   * - ``axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - read address ready
   * - ``axi_araddr``
     - out
     - 52
     - byte address, bits 4:0 always 0
   * - ``axi_arid``
     - out
     - 8
     - ``{slice[2:0], walker[4:0]}``
   * - ``axi_arlen``
     - out
     - 8
     - always 0, one beat
   * - ``axi_arsize``
     - out
     - 3
     - always 5, 32 bytes
   * - ``axi_arburst``
     - out
     - 2
     - always 1, INCR
   * - ``axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - high whenever the core is out of reset
   * - ``axi_rdata``
     - in
     - 256
     - one table line or entry
   * - ``axi_rid``
     - in
     - 8
     - ID of the read, as sent in ``axi_arid``
   * - ``axi_rresp``
     - in
     - 2
     - 0 OKAY, any other value is an error
   * - ``axi_rlast``
     - in
     - 1
     - always 1 from the fabric; a beat without it is taken as an error
       response
   * - ``reg_req``
     - in
     - 1
     - access request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - high for exactly one ``reg_clk`` cycle per access
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the cycle of ``reg_ack``

Port budgets in ``func`` mode are 410 ps in and out for the root-port links,
455 ps for AXI4 and 2 ns for the register port, each counted from the mean
clock arrival at the registers.

Root-port requests and completions
==================================

A request is taken at an edge at which ``rp<i>_req_valid`` and
``rp<i>_req_ready`` are both high. Ready does not depend on valid, and the
slice needs no valid to stay high until it is taken. Each request gets
one completion, a pulse of ``rp<i>_cpl_valid`` with the request's tag.
Completions can leave in any order, so the root port matches them by tag and
must not reuse a tag until its completion has arrived. The completion has no
ready, because the root port reserves a completion buffer for every tag that
it issues. ``rp<i>_cpl_valid`` is known in every cycle after reset, and the
other completion fields are meaningful only while it is high.

A hit completes within the latency bound given in the Specification, section
Lookup pipeline, which also lists every reason for ``rp<i>_req_ready`` to be
low. The bound on walk completions is in section Completion queue.

AXI4 read master
================

Each read is a single 32-byte beat. Each walker has at most one read
outstanding, so no two reads in flight share an ID, and the fabric may return
beats in any order. ``axi_arvalid`` stays high with its fields stable until
``axi_arready`` is sampled high. ``axi_rready`` is high whenever the core is
out of reset, so the fabric sees no back-pressure on R. The
chain-read bound is in the Specification, section Read requests and the
chain-read loop. The master has no write channels.

Register port
=============

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until ``reg_ack``. ``reg_ack`` is high for
exactly one ``reg_clk`` cycle, and ``reg_rdata`` is valid in that cycle (zero
for a write). In the cycle after ``reg_ack`` the requester either lowers
``reg_req`` or presents the next access. An access that doesn't need the core
is acknowledged within four ``reg_clk`` cycles of the edge that first samples
``reg_req``. Accesses that need the core are acknowledged when the core has
finished them. Apart from an access acknowledged within four ``reg_clk`` cycles
after ``rst_n`` falls, they wait without acknowledge while the core is in reset
(Specification, section Core reset alone).

Unmapped addresses read as zero, ignore writes and are acknowledged like a
register. A read of a write-only register returns zero and a write to a
read-only register is ignored, and neither needs the core. Reserved bits read
as zero.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5054_0001
     - identification
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - bit 0 invalidation busy, bit 1 configuration busy, bit 2 core in
       reset (the spine's reset, which ends before the slices' post-reset
       clear), bit 3 configuration applied since the last core reset
   * - 0x0008
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - bits 31:5 table base bits 31:5, bits 4:0 read 0
   * - 0x000C
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - bits 19:0 table base bits 51:32
   * - 0x0010
     - ``BUCKET_BITS``
     - RW
     - 10
     - bits 4:0, used clamped to 4 to 20
   * - 0x0014
     - ``CHAIN_LIMIT``
     - RW
     - 16
     - bits 7:0, 0 means 256
   * - 0x0018
     - ``CONFIG_APPLY``
     - WO
     -
     - any write starts a configuration update, needs the core
   * - 0x0020
     - ``INV_DOMAIN``
     - RW
     - 0
     - bits 15:0 domain
   * - 0x0024
     - ``INV_PAGE_LO``
     - RW
     - 0
     - bits 31:0 page bits 31:0
   * - 0x0028
     - ``INV_PAGE_HI``
     - RW
     - 0
     - bits 19:0 page bits 51:32
   * - 0x002C
     - ``INV_COMMAND``
     - WO
     -
     - bits 1:0 kind (1 all, 2 domain, 3 domain and page), needs the core.
       Kind 0 changes nothing but passes through the core like the others.
   * - 0x0030
     - ``COUNTER_CLEAR``
     - WO
     -
     - any write clears every event counter, needs the core
   * - 0x0100 + 0x20·s + 4·e
     - ``EVENT_COUNT``
     - RO
     - 0
     - slice ``s`` (0 to 5), event ``e`` (0 hit, 1 miss, 2 merge, 3 fault,
       4 parity), 32 bits wrapping, needs the core

The write of ``CONFIG_APPLY`` is acknowledged when the update is complete in
every slice (Specification, section Configuration update). The write of
``INV_COMMAND`` is acknowledged when every slice has reported the invalidation
done (Specification, section Invalidation). The register side copies
``TABLE_BASE_*``, ``BUCKET_BITS``, ``CHAIN_LIMIT`` and ``INV_*`` into its hold
registers when the command is written, so only the values present at that
write are used. The ``STATUS`` bits are synchronized copies of core levels and may
lag them by up to three ``reg_clk`` cycles.

The event counters count, for each slice:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - e
     - Event
     - Counted once for
   * - 0
     - hit
     - every request that completes from a TLB hit, at its first lookup or at
       a replay
   * - 1
     - miss
     - every accepted request whose first lookup misses
   * - 2
     - merge
     - every request that joins a walk in a waiting slot
   * - 3
     - fault
     - every completion with status 1, 2 or 3
   * - 4
     - parity
     - every TLB lookup that finds a valid way holding its key with bad
       parity, and every walk-cache lookup that finds a valid way with bad
       parity

A counter read returns a value that the counter held at some cycle between the
access reaching the core and its acknowledge. An event in the same cycle as a
counter clear may or may not be counted.

Slice ports
===========

``ptw_slice`` has one parameter, ``WALKERS`` (default 32). All ports are
synchronous to ``clk`` and stand on the slice's spine-facing edge. The
root-port ports are those of the top without the index.

.. list-table::
   :header-rows: 1
   :widths: 28 7 7 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized and pipelined in
       the spine
   * - ``scan_en``
     - in
     - 1
     - test enable of the slice's clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - one bit per chain, ``scan_out`` tied to zero before stitching
   * - ``rp_req_*``, ``rp_cpl_*``
     - 
     - 
     - as at the top, ``rp_req_ready`` from a register and ``rp_cpl_*`` from
       the completion register
   * - ``rd_req_cont_valid``
     - out
     - 1
     - continuation read valid, from a register
   * - ``rd_req_cont_ready``
     - in
     - 1
     - from the spine arbiter, combinational there, drives load enables only
   * - ``rd_req_cont_addr``
     - out
     - 47
     - address bits 51:5, from a register
   * - ``rd_req_cont_walker``
     - out
     - 5
     - walker index, from a register
   * - ``rd_req_first_valid``, ``rd_req_first_ready``,
       ``rd_req_first_addr``, ``rd_req_first_walker``
     - 
     - 1, 1, 47, 5
     - first-read channel, same form as the continuation channel
   * - ``rd_ret_valid``
     - in
     - 1
     - read beat for this slice, from the spine's column distribution register
   * - ``rd_ret_walker``
     - in
     - 5
     - ``rid[4:0]``
   * - ``rd_ret_resp``
     - in
     - 2
     - ``rresp``
   * - ``rd_ret_data``
     - in
     - 256
     - ``rdata``
   * - ``inv_req``
     - in
     - 1
     - invalidation request, four-phase
   * - ``inv_kind``
     - in
     - 2
     - 1 all, 2 domain, 3 domain and page, never 0
   * - ``inv_domain``
     - in
     - 16
     - domain
   * - ``inv_page``
     - in
     - 52
     - page
   * - ``inv_done``
     - out
     - 1
     - invalidation complete in this slice. Low in reset and during the
       post-reset clear.
   * - ``cfg_table_base``
     - in
     - 47
     - table base bits 51:5
   * - ``cfg_bucket_bits``
     - in
     - 5
     - bucket bits, clamped in the slice to 4 to 20
   * - ``cfg_chain_limit``
     - in
     - 8
     - chain limit, 0 means 256
   * - ``cfg_hold``
     - in
     - 1
     - configuration update request, four-phase
   * - ``cfg_idle``
     - out
     - 1
     - slice drained, and then cleared. Low in reset and during the
       post-reset clear.
   * - ``event_hit``, ``event_miss``, ``event_merge``, ``event_fault``,
       ``event_parity``
     - out
     - 1 each
     - one-cycle pulses from registers, one per counted event

A read channel transfers at an edge at which its valid and ready are both
high. Valid, address and walker stay stable while ready is low. The spine
sends each beat to one slice, and the slice takes it without
back-pressure.

The invalidation handshake is four-phase. The spine raises ``inv_req`` with
``inv_kind``, ``inv_domain`` and ``inv_page`` stable and keeps them stable
while ``inv_req`` is high. The slice raises ``inv_done`` when the invalidation
is complete in it and keeps it high until ``inv_req`` falls. The spine lowers
``inv_req`` after every slice has raised ``inv_done``, and raises the next
request only after every ``inv_done`` is low.

The configuration handshake is four-phase as well. ``cfg_table_base``,
``cfg_bucket_bits`` and ``cfg_chain_limit`` change only while ``cfg_hold`` and
every ``cfg_idle`` are high. The slice raises ``cfg_idle`` when it is fully
drained, and after ``cfg_hold`` falls it clears its TLB and walk cache and
then lowers ``cfg_idle``.

The slice takes neither handshake before its post-reset clear is done.

Where requests meet
===================

Several requests can reach the same key, set or resource at once. This is the
outcome in each case, or the statement that the order is free.

Two requests for one key
   The later request merges onto the walk of the earlier one, or waits in the
   miss buffer and is replayed when that walk finishes. Both complete with the
   translation that the walk found, each with the status that its own
   permissions give. Their completions may leave in either order. In two
   different slices the same key is walked twice, once in each slice, and the
   order is free.

Merges
   At most two requests wait on a walk beside the one that started it. A
   further request for the key waits in the miss buffer and completes after
   the walk, from the TLB if the walk filled it, else through a new walk. A
   request that arrives after the walk has registered its result does not
   merge and is handled the same way.

A fill against lookups of its set
   A request that reads the set before the fill is written is given the
   filled entry at its compare stage, and a request that reads it later finds
   it in the SRAM. Whether such a request counts as a hit or as a miss that
   waits for the walk is free. Its completion is the same either way. A
   request for the key that the fill evicts may hit the old entry or miss
   and walk, and which one happens is free.

An invalidation against walks in flight
   A walk that the invalidation covers completes the requests that it holds,
   with whatever it reads from memory, and fills neither the TLB nor the walk
   cache. Those completions leave before the register access is acknowledged.
   A request for a covered key that arrives after the apply edge does not join
   such a walk. A walk that the invalidation does not cover completes normally
   but does not fill the walk cache.

An invalidation against the walk cache
   The walk cache is cleared whole, and no walk-cache lookup takes place
   between the apply edge and the end of the clear. No head read before the
   apply edge is written into the walk cache after it.

A configuration update against traffic
   Requests accepted before ``rp<i>_req_ready`` falls complete under the old
   configuration before the new one is loaded, and their completions leave
   before the register access is acknowledged. No request is accepted during
   the update. Requests accepted after it use the new configuration and find
   the TLB and the walk cache empty.

Register accesses against a core reset
   An access that needs the core and is acknowledged within four ``reg_clk``
   cycles after ``rst_n`` falls may return its result from before the reset,
   and the core may carry it out once more after the reset. Any other such
   access waits through the reset and is then carried out from the start and
   acknowledged, even if the core had finished it before the reset. A counter
   read acknowledged after the reset returns a count from after the reset.
   Accesses that don't need the core are not affected (Specification, section
   Core reset alone).

Register accesses against a register reset
   The access in progress is dropped without acknowledge and must be started
   again. A command that the core is carrying out finishes there, and a new
   command waits until it has. Register values return to their reset values.

Table updates by software
=========================

You can link a new entry into a chain, at the bucket head or further on,
without an invalidation. Write the whole entry first and link it with a
single 8-byte write. A walk that starts from a cached head and fails rereads
the head (Specification, section Walkers), so no cached head can hide a new
entry.

To remove an entry or change its translation or permissions, change the table
first, then invalidate the key through ``INV_COMMAND`` and wait for the
acknowledge. Don't reuse the memory of an unlinked entry before that
acknowledge, because a walk that started before the invalidation can still
follow its next pointer. To change the table base or the number of buckets,
write the registers and ``CONFIG_APPLY``, which empties the TLB and the walk
cache. After a core reset, write ``CONFIG_APPLY`` before you send requests.
