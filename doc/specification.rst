=========================
Chitral-PTW Specification
=========================

Chitral-PTW translates the I/O virtual pages of a server I/O hub into physical
pages. Each of the hub's six x16 root-port groups has its own slice
(``ptw_slice``), which holds a 4-way, 1,024-entry TLB, a walk cache of bucket
heads and a pool of table walkers. When a translation misses, a walker hashes
the key to a bucket of an inverted page table in memory and follows that
bucket's chain of entries. The six slices share a spine in the top level
(``chitral_ptw``), which arbitrates table reads onto one AXI4 read master,
returns read data to the slices, broadcasts invalidations and holds the
software registers. The design is built in ASAP7 and closed at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C).

The ports and registers that you see from outside are listed in the Interface
document. The Floorplan and Clocking document gives the physical plan and the
port budgets, and the Integration Notes say what the surrounding chip must
provide.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 18 16

   * - Level
     - Module
     - Instances
     - Planned cells
     - First synthesis
   * - Slice
     - ``ptw_slice``
     - ``u_slice0`` to ``u_slice5``, one partition hardened once
     - 41,000 each (first plan 50,000)
     - 40,600 at ``WALKERS`` = 32
   * - Top
     - ``chitral_ptw``
     - one, with the spine logic
     - 10,000 of its own (first plan 25,000)
     - 9,500

The number of walkers in a slice is the slice parameter ``WALKERS`` (default
32, accepted range 8 to 32). The top instantiates the slices without a
parameter override. The first synthesis gave about 900 cells for each walker,
21,200 cells at ``WALKERS`` = 8, 33,300 at 24 and 40,600 at 32, so the slice
stays far below the first plan of 50,000 even at the upper bound. ``WALKERS``
is therefore set to 32 and the planned sizes above are corrected to the
synthesized figures. The spine came out at 9,500 cells against a first plan of
25,000. No logic was added or removed to reach a count.

Translation flow
================

A root port sends a request with a 16-bit domain, a 52-bit page number, a
10-bit tag and the permissions it needs (``{execute, write, read}``). The
domain and page together form the 68-bit key. The slice looks the key up in
its TLB at one request per cycle. A hit returns the 40-bit physical page and
status OK, or a permission fault when the entry lacks a requested permission.

A miss goes to the walker pool. If a walker is already walking the same key,
the request waits on that walker. Otherwise a free walker takes it, hashes the
key to a bucket, and looks the bucket up in the walk cache. On a walk-cache
miss the walker reads the 8-byte bucket head from memory. It then reads the
32-byte entries of the bucket's chain one by one until an entry matches the
key, the chain ends, the chain-length limit is reached or a read returns an
error. A walk that finds its entry fills the TLB. The requests that waited on
the walker then complete, each with the status that its permissions give.

Slice units
===========

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - Storage
   * - ``ptw_lookup``
     - input register, set index, TLB read, tag compare, way select,
       permission check, hit completion, fill and clear writes, pseudo-LRU
     - four ``fakeram_256x128`` behind ``ptw_sram_256x128``
   * - ``ptw_walker_pool``
     - miss check against every walker in one cycle, merge, allocation,
       ``WALKERS`` chain walkers
     - flops
   * - ``ptw_walk_cache``
     - bucket-head cache, 2 ways of 128 sets
     - two ``fakeram7_128x64`` behind ``ptw_sram_128x64``
   * - ``ptw_read_request``
     - continuation and first-read channels toward the spine
     - valid/ready register and skid register per channel
   * - ``ptw_completion``
     - miss buffer and completion queue
     - 8 and 16 entries
   * - ``ptw_invalidate``
     - applies invalidations to the TLB, the walk cache and walks in flight
     -
   * - ``ptw_clock_gate``, ``ptw_sync``, ``ptw_sram_*``
     - wrappers of the ICG cell, the two-flop synchronizer and the SRAMs
     -

SRAM read data is valid in the cycle after the edge that captured the read,
and only until the next enabled access, so the SRAM outputs are registered in
that cycle. An SRAM is enabled only in a cycle in which it is read or written.

Lookup pipeline
===============

Edge 0 is the clock edge at which the request handshake completes at the top
level ``rp<i>_req_*`` pins. The top has no register on the root-port links, so
the input register at the slice edge captures the request at that same edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - request captured in the slice input register
   * - 1
     - set index and SRAM address captured by the four TLB SRAMs
   * - 2
     - way data registered
   * - 3
     - tag compare and parity check, hit vector registered
   * - 4
     - way select and permission check registered, miss check result
       registered
   * - 5
     - completion register loaded, valid at the ``rp<i>_cpl_*`` pins

The root port samples the completion at edge 6. Latency is counted in clk
cycles from the edge that samples the request handshake to the edge that
samples the completion, so a hit measures 6 cycles. The bound for a hit is
8 cycles, which leaves two stages for timing. Requests enter at one per cycle,
and the pipeline does not stall once a request is accepted.

``rp_req_ready`` is driven from a register. It stays high throughout a
window in which only hits are offered, no walk is in flight and no command is
running, so such a window accepts 1,000 lookups in 1,000 cycles. The slice
lowers it in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Length
   * - TLB fill (one SRAM write)
     - one cycle
   * - replay of a buffered miss
     - one cycle
   * - queued completion has waited 16 cycles, for each such completion
       that no slot already made will serve
     - one cycle each
   * - miss buffer close to full
     - while fewer entries are free than requests that can still reach the
       miss check
   * - invalidation
     - from its apply edge until its TLB work is done
   * - configuration update
     - from the second edge that samples ``cfg_hold`` high until the TLB and
       walk cache are cleared
   * - reset and post-reset clear
     - until the clear is done

TLB
===

The TLB has 256 sets of four ways, one way in each SRAM. The set index is
``page[7:0]``. Each way holds one 128-bit entry.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - valid
   * - 3:1
     - permissions ``{x, w, r}``
   * - 19:4
     - domain
   * - 63:20
     - ``page[51:8]``
   * - 103:64
     - physical page
   * - 126:104
     - zero
   * - 127
     - even parity, equal to the XOR of bits 126:0

A way hits when its valid bit is set, its domain and page bits equal the key,
and its parity is correct. A valid way that holds the key but fails its
parity check is treated as a miss and counted as a parity event. The
permission check passes when every requested permission bit is set in the
entry. A request with no permission bits set therefore passes. A failed check
completes with a permission fault and leaves the entry in place.

A walk that ends on a matching entry fills the TLB, whatever the permission
results of its requests. The fill writes one way in one SRAM slot. It goes into
the way in which the walk's first lookup found its key with a parity error,
else a way in which that lookup found any parity error, else, at the time of
the fill, the victim named by the set's three-bit tree pseudo-LRU, which a hit
or a fill points away from its way and a clear of every set resets. A fill
written after a request has read its set is forwarded to that request's
compare stage, so a request in flight never misses on a key that has just been
filled. The walker that fills a key keeps it in the miss check until the fill
has passed the compare stage, so a set cannot hold one key in two ways.

An entry leaves the TLB only through a fill of another key into its set, an
invalidation that covers it, a configuration update or a reset. A fill comes
only from a walk that ended on a match, and a walk starts only for a request
that missed. A walk that fills the TLB writes its fill before any of its
completions leave the pins (see `Completion queue`_). The testbench relies on
these rules and on nothing else about the replacement order.

Miss check and merges
=====================

A request that misses is compared with the key of every busy walker in one
cycle. A walker allocated by the request one slot ahead counts as busy in that
comparison. The outcome is one of these:

* The key matches a walker that still takes merges and has a free waiting slot.
  The request merges. A walker has two waiting slots beside the request that
  started it, and each slot keeps its own tag and permissions.
* The key matches a walker whose slots are full, that is stale, or that has
  already registered its result. The request goes to the miss buffer.
* No walker matches. The request takes a free walker, unless the miss buffer
  holds a miss that also needs one (see `Miss buffer`_). It goes to the miss
  buffer when no walker is free or a reservation is held.

A walker takes merges until the edge at which it registers its result (edge 4
of the table in `Read requests and the chain-read loop`_). A request merged at
that same edge completes with that result. A walker's key stays in the check
until its fill has passed the compare stage, or until its completions have
been handed on when it fills nothing. No two walkers hold the same key.

Miss buffer
===========

The miss buffer holds eight misses that could neither merge nor allocate. A
buffered miss is replayed through the lookup pipeline in a reserved slot when
the walk that it matched finishes, or when a walker becomes free for it. The
replay reads the TLB again, so it hits if its key was filled meanwhile. A
replay that misses goes through the miss check as before. It keeps its buffer
entry until it completes, merges or takes a walker. Hits behind a buffered
miss complete at edge 5 as usual.

While the buffer holds a miss that needs a walker, the next walker to become
free is reserved for the oldest such entry. A new miss that needs a walker
goes into the buffer behind it rather than taking the freed walker. Without
this rule a stream of new misses could take every freed walker while a
buffered miss waits without bound.

``rp_req_ready`` falls early enough that the buffer cannot overflow, and no
accepted request is dropped.

Completion queue
================

A miss leaves an empty slot at edge 5, and so do the slots that the slice
reserves. A walk completion waiting in the 16-entry completion queue takes the
next empty slot, oldest first. A walk that fills the TLB hands its
completions to the queue only once its fill has been written. The fill's own
slot is empty at edge 5 as well, so such a walk brings a slot for one
completion. When the oldest queued completion has waited 16 cycles, the slice
lowers ``rp_req_ready`` for one cycle to make a slot. A slot made so reaches
the completion register six cycles later, and each further completion that
has waited 16 cycles gets a slot of its own in the same way, without waiting
for the slots ahead of it, so a run of such completions can lower
``rp_req_ready`` in consecutive cycles, one for each. A walk whose completions
find the queue full holds them until there is room.

This gives the bound that verification checks. When the completion queue is
empty as a walk ends and no other walk ends within the next 40 cycles, every
completion of that walk reaches the pins within 40 cycles of the R beat that
ended it, whatever hits are offered meanwhile. Under any traffic each
accepted request completes.

Walkers
=======

A walker hashes the key to a bucket (see `Hash and table formats`_) and looks
the bucket up in the walk cache.

* On a walk-cache hit, its first entry read goes to the cached head address.
* On a walk-cache miss, it reads the bucket head from memory. A head of zero
  ends the walk with a translation fault. Otherwise the head goes into the walk
  cache, if the walk may fill it, and the first entry read follows.

Each entry beat is compared with the key. An entry matches when its valid bit
is set and its domain and page equal the key. An entry that does not match,
valid or not, is followed through its next pointer. The walk ends:

* on a match, which fills the TLB and completes each waiting request with OK
  or a permission fault against that request's own permissions,
* on a next pointer of zero, with a translation fault,
* after ``chain_limit`` entries without a match, with a translation fault,
* on a read whose response is not OKAY, head or entry, with a read error.

A walk that started from a cached head and ends in a translation fault rereads
the bucket head from memory, refreshes the walk cache and walks the chain once
more with a fresh ``chain_limit`` count before it reports the fault. The
refresh writes the new head into the walk cache, or removes the bucket's entry
when the new head is zero, and is skipped when the walk may not fill the walk
cache. A cached head can then hide no entry that software has linked at the
bucket head, so software may insert entries without an invalidation. A fault
found after a head read from memory is reported at once. A read error is
never retried.

Each walker has at most one read outstanding. Its ARID is
``{slice[2:0], walker[4:0]}``, so the IDs of reads in flight are distinct and
the fabric may return them in any order.

Hash and table formats
======================

The table base ``table_base[51:5]`` is 32-byte aligned. The bucket index is
computed from the key in 20 bits and masked to ``bucket_bits``, whose value is
clamped to the range 4 to 20::

   h[19:0] = page[19:0] ^ page[39:20] ^ {8'h00, page[51:40]}
           ^ {domain[15:0], 4'h0} ^ {4'h0, domain[15:0]}
   bucket  = h & ((1 << bucket_bits) - 1)

Bucket ``b``'s head is the 8-byte word at byte address ``table_base + 8*b``,
taken modulo 2\ :sup:`52`. The walker reads the 32-byte line that holds it
(address bits 4:0 cleared) and takes ``rdata[64*k +: 64]`` with ``k = b[1:0]``.
Bits 51:5 of the head are the address of the first entry. A head whose bits
51:5 are zero marks an empty bucket. Bits 63:52 and 4:0 are ignored.

An entry is 32 bytes, read as one AXI beat, with ``rdata`` bit ``i`` equal to
entry bit ``i``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - valid
   * - 3:1
     - permissions ``{x, w, r}``
   * - 15:4
     - reserved, ignored
   * - 31:16
     - domain
   * - 83:32
     - page
   * - 127:84
     - reserved
   * - 167:128
     - physical page
   * - 191:168
     - reserved
   * - 243:192
     - next entry address bits 51:0, with bits 4:0 taken as zero
   * - 255:244
     - reserved

A next pointer whose bits 51:5 are zero ends the chain, so no entry can stand
at address zero. ``chain_limit`` is 1 to 255 entries, and 0 means 256.

Walk cache
==========

The walk cache holds bucket heads in two ways of 128 sets, one way in each
SRAM. The set is ``bucket[6:0]`` and the tag ``bucket[19:7]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - valid
   * - 13:1
     - tag, ``bucket[19:7]``
   * - 60:14
     - head address bits 51:5
   * - 62:61
     - zero
   * - 63
     - even parity, equal to the XOR of bits 62:0

A lookup hits when a way is valid, its tag matches and its parity is correct.
When both ways hold the bucket with correct parity, the lookup takes way 0. A
valid way with bad parity is treated as a miss and counted as a parity event.
Only a head read from memory by a walk that may fill the walk cache is written.
A zero head is written only by the refresh of a refetch walk (see `Walkers`_),
as an invalid entry. Every write goes into the way chosen when the walk's
lookup missed: the way that holds the bucket, else an invalid or bad-parity
way (way 0 when both are), else the way not used last in that set. The refresh
of a refetch walk whose bucket is no longer cached therefore writes into a way
that may hold another bucket, whose head is lost and read again on its next
walk. The walk cache is cleared whole by an invalidation of kind 1, 2 or 3,
by a configuration update and by the post-reset clear.

Each of the 128 sets keeps one bit of victim state, the way used last in that
set. A way is used when a lookup hits it and when a write (a fill or a refresh)
goes into it. A lookup that misses, a refetch lookup (which never hits) and a
fill that is not written use no way. A clear of the walk cache sets the bit of
every set to way 0. The bit decides only between two ways that are both valid
with correct parity and do not hold the bucket, so after a clear it decides
nothing until both ways of the set have been written again.

The walk cache's SRAM access stage takes one operation in each cycle: a clear
step first, then a waiting fill, then a lookup. Uses take effect in the order
in which operations pass that stage, so of a lookup and a fill of the same set
the one that passes it later decides the bit, and a lookup reads the bit of
its set after every earlier use has taken effect. A fill that arrives while
another waits is dropped and not written; lookups wait while a fill waits.

Read requests and the chain-read loop
=====================================

A slice has two read channels toward the spine. Continuation reads (every
entry read after the first of a walk) use ``rd_req_cont_*``, and first reads
(bucket-head reads and the first entry read after a walk-cache hit or a head
read) use ``rd_req_first_*``. Each channel is a valid/ready register with a
skid register, so the ready from the spine only drives load enables. A
continuation that cannot enter its channel waits in its walker, and among
waiting continuations the lowest walker index goes first. First reads take
turns in round-robin order. The spine arbiter serves continuation channels
before first-read channels, in round-robin order among the slices within each
class, and loads an AR register with a skid register behind it.

Edge 0 is the R handshake at the ``axi_r*`` pins, at which the spine's R input
register captures the beat.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - R beat in the spine's input register
   * - 1
     - beat in the column's distribution register
   * - 2
     - beat in the slice's input register
   * - 3
     - walker compares the entry and registers the next address
   * - 4
     - continuation channel register
   * - 5
     - AR register loaded by the spine arbiter, valid at the ``axi_ar*`` pins

With ``axi_arready`` high the AR handshake completes at edge 6. The gap is
counted from the edge that samples the R handshake of an entry beat that
continues its walk to the edge that samples the AR handshake of that walker's
next read, so the loop measures 6 cycles. The bound is 7 and applies while
the fabric holds ``axi_arready`` high and no continuation is still waiting from
a cycle in which it was low. Such continuations leave one per cycle first. At
most one beat arrives per cycle and every beat takes the same path, so at most
one continuation reaches each arbiter in a cycle and it is not delayed.
``axi_rready`` is high whenever the core is out of reset, because every
outstanding read belongs to a walker that can take its beat.

Completion status
=================

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Status
     - Cause
   * - 0
     - OK
     - translation found and every requested permission granted
   * - 1
     - translation fault
     - empty bucket, end of chain or ``chain_limit`` reached, after the
       retry when the walk began from a cached head
   * - 2
     - permission fault
     - entry found, a requested permission missing
   * - 3
     - read error
     - a head or entry read answered with a response other than OKAY

The physical page is zero in a completion whose status is not OK.

Invalidation
============

An invalidation removes all entries (kind 1), the entries of one domain
(kind 2), or the entry of one domain and page (kind 3). The spine raises
``inv_req`` to every slice with the kind, domain and page, and each slice
applies it at one edge, the apply edge. At that edge:

* every walk in flight whose key the invalidation covers becomes stale. It
  completes the requests that it holds, fills nothing and takes no more
  merges,
* every walk in flight loses the right to fill the walk cache, because the
  walk cache is indexed by bucket and many keys share a bucket,
* walk-cache lookups stop until the walk cache has been cleared,
* ``rp_req_ready`` falls, and neither new requests nor replays from the miss
  buffer enter the pipeline until the TLB work is done.

The TLB work clears every entry that the invalidation covers. Kinds 1 and 2
sweep all 256 sets, and kind 3 reads and clears the one set of its page. The
walk cache is always cleared whole. A fill from a stale walk that has not been
written by the apply edge is dropped. A request accepted after the apply edge
can therefore neither hit a covered entry nor merge onto a stale walk.

The slice raises ``inv_done`` only when all of these hold:

* the TLB work and the walk-cache clear are done,
* every stale walk and every walk barred from the walk cache has completed,
* every completion that was in the lookup pipeline, in the completion queue or
  held by a walk at the apply edge has left the ``rp_cpl_*`` pins.

The last condition covers translations that were looked up before the
invalidation but would otherwise leave after it is reported done. The spine
acknowledges the register access once every slice has raised ``inv_done``. No
request accepted after that point receives a translation, or follows a bucket
head, that was read before the invalidation. A miss that waits in the miss
buffer at the apply edge is replayed later against the cleared TLB, so it
needs no wait.

Configuration update
====================

The table base, bucket bits and chain limit that the slices use are static
configuration, held in the spine and changed only through this handshake:

#. Software writes ``TABLE_BASE_LO``, ``TABLE_BASE_HI``, ``BUCKET_BITS`` and
   ``CHAIN_LIMIT``, then writes ``CONFIG_APPLY``.
#. The register side copies the values into hold registers and passes the
   command to the core through the register bridge.
#. The spine raises ``cfg_hold`` to every slice. Each slice stops accepting
   requests and drains its lookup pipeline, miss buffer, walkers and completion
   queue, then raises ``cfg_idle``.
#. When every ``cfg_idle`` is high, the spine loads its ``cfg_*`` registers
   from the held values and lowers ``cfg_hold``.
#. Each slice clears its TLB and walk cache, then lowers ``cfg_idle`` and
   accepts requests again.
#. When every ``cfg_idle`` is low, the spine acknowledges the register access
   and sets the applied flag in ``STATUS``. The spine sets the applied flag at
   the ``clk`` edge at which it first sees every ``cfg_idle`` low, and clears
   the configuration busy flag one ``clk`` edge later.

The configuration busy flag in ``STATUS`` is set at the ``clk`` edge at which
the spine raises ``cfg_hold``. It is cleared one edge after the spine first
sees every ``cfg_idle`` low, two edges after the last idle slice raises
``rp_req_ready`` again. The two flags reach ``reg_clk`` through separate
synchronizer bits, so busy falls one ``clk`` cycle after applied rises: a
``STATUS`` read that shows busy clear after an update then also shows applied
set, while a read in that one cycle may show both set. It stays set when a register reset cuts the access
short, because the core finishes the update.

Requests accepted before ``rp_req_ready`` falls complete under the old values
before the new ones are loaded. Requests accepted afterwards use the new ones
and find empty caches. After a core reset the spine's configuration returns to
table base 0, bucket bits 10 and chain limit 16, and the applied flag reads 0
until an update completes in the core. That may be an update that the register
bridge runs again after the core reset, because the reset cut its access short.

Spine
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``ptw_reset_sync``
     - two-flop reset synchronizer, one in each clock domain
   * - reset pipeline
     - two flops from the synchronized core reset to each slice's ``rst_n``
   * - ``ptw_read_arbiter``
     - continuation channels first, round robin within each class, AR register
       and skid register, so the ready it gives the slices depends only on
       registered state and the slices' valids
   * - ``ptw_read_return``
     - R input register, one distribution register for each column ``c``
       (slices ``2c`` and ``2c+1``), per-slice valid decoded from
       ``rid[7:5]``
   * - ``ptw_invalidate_broadcast``
     - raises ``inv_req`` to all six slices, waits for every ``inv_done``,
       then lowers it
   * - ``ptw_config``
     - core-side configuration registers and the ``cfg_hold`` handshake
   * - ``ptw_registers``
     - register file in the ``reg_clk`` domain
   * - ``ptw_register_bridge``
     - crossings between the register file and the core for commands, counter
       reads and status
   * - ``ptw_event_counters``
     - five 32-bit wrapping counters for each slice, in the ``clk`` domain

A beat whose ``rid[7:5]`` names no slice (6 or 7) is dropped. A slice ignores
a beat for a walker that has no read outstanding.

The register bridge carries one command at a time (configuration apply,
invalidation, counter clear or counter read) across a four-phase handshake.
The register side holds the command code and data stable in hold registers,
which have no reset and change only when a command is written, and raises a
request level. The core side sees the level through a two-flop synchronizer,
carries out the command and raises an acknowledge level, which crosses back
the same way. Each side lowers its level only after it has seen the other
side's level, and the register side starts a new command only after it has
seen the acknowledge low. Status levels (invalidation busy, configuration
busy, core in reset, configuration applied) cross into ``reg_clk`` through
two-flop synchronizers. A ``STATUS`` read therefore returns each level as the
first synchronizer flop sampled it two ``reg_clk`` edges before the edge that
raises ``reg_ack``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - slices and spine
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - register block, asynchronous to ``clk``

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. The clock
structure and its gating are described in the Floorplan and Clocking document.

Resets
======

``rst_n`` resets the ``clk`` logic and ``reg_rst_n`` the ``reg_clk`` logic.
Both are active low and asynchronous at the pins. Each is sampled by a
two-flop synchronizer without reset in its own domain, and while
``test_mode`` is 1 the synchronizer is bypassed so that the tester drives the
reset straight from the pin. The synchronized core reset reaches each slice's
``rst_n`` through two more flops in the spine. Flops have a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous one. No flop of
a synchronizer has a reset, so a synchronizer keeps following the other
domain across a reset of its own.

Each reset reaches its logic at a fixed edge of its own clock, counted from
the pin, with the first edge after the pin changes as edge 1. The count is
the same when the reset falls and when it rises. The bypass removes the two
synchronizer flops but not the two reset pipeline flops to the slices, so in
test mode every reset arrives two edges earlier.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Logic
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - spine registers (``clk``)
     - edge 3
     - edge 1
   * - slice registers (``clk``)
     - edge 5
     - edge 3
   * - register block (``reg_clk``)
     - edge 3
     - edge 1

A synchronous reset acts only on an edge that reaches the flop. The slice's
reset is therefore part of the enable of its root clock gate and of every
leaf gate that feeds a flop with a reset, and the gates stay open until the
post-reset clear has started. Reset then reaches all flops from any start
state, whatever the gates' enables were before it. The spine follows the same
rule, so each of its gates that feeds flops with a reset also opens while the
spine is in reset. The synchronizers and the two reset pipeline flops to the
slices stay on the ungated clocks.

Core reset alone
----------------

``rst_n`` low returns the slices and the spine to their reset state. Requests
in the slices, walks, buffered misses and queued completions are dropped
without completion. Read data in flight is lost with them, which is safe only
because the AXI4 fabric is reset by the same ``rst_n`` (see the Integration
Notes). The spine's configuration, the event counters and the core side of the
register bridge return to their reset values.

While the slices are in reset ``rp<i>_req_ready`` is low, and while the spine
is in reset ``axi_arvalid`` and ``axi_rready`` are low. Until the spine and
the slices take the reset, at the edges given above, these outputs can keep
their last values. A request accepted in that window is lost with the rest,
and the fabric, which is reset from the pin, must ignore ``axi_arvalid``
meanwhile.

When the reset ends, each slice clears its TLB valid state and its walk cache,
because the SRAMs power up with random contents. The clear writes the 256 TLB
sets and, at the same time, the 128 walk-cache sets, which takes 256 cycles.
``rp<i>_req_ready`` rises after it, at most 300 cycles after ``rst_n`` rises at
the pin, unless an invalidation or configuration update reaches the slices
before their clear is done. Ready then rises when that command's TLB work is
done. A slice takes no invalidation or configuration command before its clear
is done, and carries out one that reaches it earlier after the clear.

The register side is not reset. Its registers keep their values, and
``STATUS`` shows the core in reset. An access acknowledged within four
``reg_clk`` cycles after ``rst_n`` falls may return its result from before the
reset, and the core may then carry the command out once more after the reset.
Any other access that needs the core and is in progress when ``rst_n`` falls,
or arrives during the reset, waits without acknowledge, is carried out from the
start after the reset and acknowledged then. The window exists because the
register side learns of the reset only through its synchronizers, so it can
still take an acknowledge that the core raised just before the reset. All
commands are safe to repeat.

Register reset alone
--------------------

``reg_rst_n`` low returns the register block to its reset values and lowers
``reg_ack``. An access in progress is dropped and the requester must start it
again. A command that the core is carrying out is finished there but never
acknowledged. After the reset the register side accepts no new command until
the synchronized busy and acknowledge levels from the core are both low, so a
command in progress cannot be taken as the next one's. Accesses that don't
need the core are served at once. The core keeps its configuration, counters
and traffic.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles (7.3 ns, 1.5 ``reg_clk`` cycles)
     - One cycle can be lost to the synchronizer's alignment. A flop needs
       one edge with reset asserted, which it gets in the first cycle because
       reset opens the clock gates directly. The core side's synchronizers
       have no reset and need two cycles to refill from the register side
       before the core acts on them. The register side must also sample the
       core's reset level at least once, so that level must last longer than
       one ``reg_clk`` period (5.5 ``clk`` cycles). That takes six whole
       cycles after the one lost to alignment and one more for the register
       side's setup, which sets the length.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns, 22 ``clk`` cycles)
     - One cycle can be lost to alignment, and a flop needs one edge with
       reset asserted. The register side's synchronizers of the core's busy
       and acknowledge levels have no reset and need two cycles to refill
       before the register side decides whether it may accept a command. The
       core needs no minimum here, because it follows the request level,
       which stays low until the core's acknowledge has fallen.
   * - both together
     - When both resets are low together, as at power-up, ``rst_n`` must stay
       low until ``reg_rst_n`` has been low for its minimum length.
     - The register side's request level is random until ``reg_rst_n``
       reaches the register block, up to three ``reg_clk`` edges (15 ns)
       after the pin falls. A core that leaves reset before then takes that
       level as a command, with the random values of the hold registers.

These limits hold in every mode. The AXI4 fabric's own minimum reset length
applies as well when it is longer.

Modes, scan and clock gating
============================

The design has two timed modes, ``func`` (``scan_en`` = 0, ``test_mode`` = 0)
and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1). All flops are scan flops.
A slice has eight chains, and the spine has three chains in the ``clk`` domain
and one in the ``reg_clk`` domain, each with its own ``scan_in`` and
``scan_out`` pin at the top. A chain stays in one clock domain and does not end
on the first stage of a synchronizer. Flops are swapped for scan flops after
the floorplan and stitched by placement after global placement, so the RTL
ties the scan outputs to zero.

Clock gates take ``scan_en`` on their test enable, so all gates are open
during shift. With ``test_mode`` = 1 and ``scan_en`` = 0 every gate follows
its enable, and the design works as in ``func`` apart from the reset timing
given in Resets. At least 90% of all flops are behind a clock gate, and no SRAM
is enabled in an idle cycle. In standard-cell power, an idle hub draws at most
15% of full load, and one busy slice with five idle ones at most 30%.

RTL freeze
==========

The RTL is frozen at commit cc559bc. From there on, every change to ``rtl/``
needs a reason from a report, a review finding or a failing test, and is
recorded in ``runs/``.
