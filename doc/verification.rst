=============================
Chitral-PTW Verification Plan
=============================

Chitral-PTW is verified by one self-checking testbench at the top level, which
exercises both levels because the top contains the six slices. The testbench
and its reference model are written from the Specification and the Interface
document, not from the RTL. The same testbench runs on the RTL and, in
sign-off, on the synthesized and final netlists. Before the walker and lookup
RTL, two small Murphi models check the protocol.

Testbench
=========

The testbench drives all six root ports, the register port and both resets,
and plays the AXI4 fabric. Its parts are:

* a memory model holding the hashed table, which answers each read after a
  chosen latency, in any order across IDs, with ``axi_arready`` held high or
  with back-pressure as the run asks, and which is reset by ``rst_n`` like the
  fabric it stands for,
* a reference model that computes, for any key, the translation and status
  that the table in memory gives, with the hash and formats of the
  Specification,
* root-port drivers that issue requests with free tags and collect the
  completions,
* a register driver that follows the register protocol,
* checkers for the bounds and rules listed below.

Every completion is checked against the reference model. Where the table or
the configuration changes while a request is in flight, the checker accepts
either the old or the new result for that request, and after the register
access that made the change has been acknowledged it accepts only the new
one. It also checks each completion's status against the request's own
permissions, that each request gets one completion and no more, and that the
page is zero unless the status is OK.

Each run takes ``+test=NAME`` and a seed, prints its progress as it runs,
prints its figures as ``FIGURE name value`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The log is written out every 1,024 cycles and at every error,
so a run that is stopped from outside still shows how far it got.

A run gives the same stimulus in every build of the design within one
simulator. Across simulators it does not, because some statements draw twice
from one generator in one expression (see Chain-read gaps after an AR stall).
Each root-port driver and the memory model draw from random
generators of their own, seeded from the run's seed, and the test sequence
takes its steps a quarter cycle after the falling edge at which the agents
act. The order in which a simulator runs the processes of one edge then
changes no random value and nothing that the sequence sees. With one shared
generator, as before, the RTL build and sign-off's build of the mutant
netlist ran the six root-port drivers in different orders, and a workload run
reached its load window 49 cycles apart in the two.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``+test=workload``
     - Sustained workload with all six slices offered a request every cycle
       and every walker busy, mixed with a window in which only resident keys
       are offered and no walk is in flight. During full load each port keeps
       32 missing keys outstanding, one for each walker, offers a new one as
       soon as a walk ends and offers hits in every other cycle. The
       3,000-cycle load window opens once every walker of every slice has
       issued a read and every slice has finished 32 walks (the run fails if
       that takes over 8,000 cycles). In the window every slice must use all 32
       walkers, and no port may be short of missing keys for more than 5% of
       it. Measures all figures and gives the activity for power. Covers R3
       and S2.
   * - ``+test=resets``
     - Each reset alone at its minimum length, in mid-traffic, at every cycle
       of a command's crossing between the clocks, both resets together, and
       an access in the first cycle after each reset ends. Starts from a
       random state of every flop. Covers R6, R7 and S3.
   * - ``+test=review``
     - Directed cases of the design review: R1, R2, R5, M1, M2 (in every
       slice) and S5, and three walks against the completion-queue bound (see
       Completion queue and stale walks).
   * - ``+test=corners``
     - An entry linked at a bucket head after the head was cached, a long
       chain while every slice floods first reads, buffered misses under a
       stream of new misses, an invalidation against queued walk
       completions, continuations of every walker that wait behind a held
       AR channel (three-entry chains, each beat released while no AR is
       taken), and a configuration update under full load.
   * - ``+test=faults``
     - Empty buckets, null next pointers, the chain limit (including 0 as
       256), permission faults on hits and walks, read errors on heads and
       entries, and S1 (an entry linked at a bucket head after its head was
       cached).
   * - ``+test=invalidate``
     - All three kinds against traffic, against walks in flight and against
       the walk cache, a page invalidation while the walks of its key read
       the entry, and a stale walk completion queued behind later walks in
       each entry of the completion queue (see Completion queue and stale
       walks). Covers R4 and S6.
   * - ``+test=config``
     - Configuration updates against traffic, bucket bits clamped at both
       ends, table base changes, and the applied flag across a core reset.
       Covers S4.
   * - ``+test=random``
     - Twelve phases of random rates, hit and merge shares, read latencies,
       AR stalls and R gaps, each ending in a table change with an
       invalidation, a configuration update, a reset of either domain or a
       pause. Run with two seeds.
   * - ``+test=sets``
     - Replacement, walk-cache and walker state, set by set: fills into every
       TLB set one at a time and back to back, walk-cache hits in both ways,
       a cached bucket emptied without an invalidation, heads relinked while
       cached, misses buffered behind every walker, and walk completions held
       across an invalidation.
   * - ``+test=entries``
     - Single entries and indices: misses in miss-buffer entries 4 and 5, a
       walk completion in completion-queue entry 15, the first reads of all 32
       walkers of a slice leaving together, every walker stale at an
       invalidation, three fills into every TLB set of every slice, and a
       walk-cache head with bad parity.
   * - ``+test=walkers +also=modes``
     - Every walker index of every slice: a parity walk in each, a burst of
       walk ends in each slice with neighbouring walkers on disjoint
       permissions, and a stream of requests for each walker's key across
       its fill. Then test mode with ``scan_en`` low and a short shift with
       ``scan_en`` high: the edge at which each reset reaches the spine, the
       slices and the register block in both modes, the configuration busy
       flag read back to back through an update, traffic with a
       configuration update and an invalidation in test mode, and the
       recovery of every port after the shift.

``+also=`` names further parts, with commas between them, that a run takes
after its test without a new table: ``overlap``, ``lru``, ``walkers``,
``entries``, ``modes``, ``victim`` and ``applied``. Sign-off's design check
allows twelve runs, so the top's list runs ``+test=invalidate +also=overlap``
(a page invalidation whose write meets a fill into its own set, swept over 24
cycles) and ``+test=sets +also=lru,victim`` (replacement in twelve single TLB
sets of every slice, alone and among other sets' accesses, then the walk-cache
victim). The slice's list runs ``+test=sets +also=victim``, and both lists run
``+test=config +also=applied`` (see Walk-cache victim and the applied flag).
Each part also runs alone as ``+test=NAME``.
Walkers need empty buckets of a fresh table, so ``walkers`` after
``entries``, ``workload``, ``lru``, ``corners``, ``review`` or ``modes`` ran
out of them, and it runs first here.

Bounds checked in every run
===========================

Every run fails on its own, with the request or read named, when one of these
is broken. The agents act at the falling ``clk`` edge and date each
handshake at the rising edge that samples it, which is how the Specification
counts both bounds below.

* a hit takes longer than the bound in the Specification, section Lookup
  pipeline, counted from the edge that samples the request to the edge that
  samples the completion. The checker counts a request as a hit when its key
  is resident in that slice. A key becomes resident at the first completion
  of a walk that found it, and stays resident, by the rules of section TLB,
  while no request for another key of the same set that is not resident has
  been outstanding since, and no invalidation, configuration update or core
  reset has intervened,
* a chain read leaves later than the bound in section Read requests and the
  chain-read loop, counted from the edge that samples the entry beat to the
  edge that samples the next read's AR handshake. Gaps to which the bound
  does not apply, after ``axi_arready`` has been low, are left out as
  described in Chain-read gaps after an AR stall,
* an accepted request has no completion 50,000 cycles after it was accepted,
* ``rp<i>_req_ready`` or ``axi_arvalid`` is high while the logic behind it is
  in reset, or ``reg_ack`` rises for an access that needs the core while
  ``rst_n`` is low and more than four ``reg_clk`` cycles after it fell,
* a handshake rule of the Interface document is broken (``axi_arvalid``
  dropped or changed before ``axi_arready``, ``reg_ack`` longer than one
  cycle, a completion for a tag that is not outstanding),
* a reset pulse that the testbench drives is shorter than the minimum low time
  of the Specification, section Resets (8 ``clk`` cycles for ``rst_n``, 4
  ``reg_clk`` cycles for ``reg_rst_n``). This check guards the testbench
  itself. Every pulse then reaches the slices as several edges with reset
  asserted, which the claims about reset-only mutants below rely on.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Figure
     - Goal
     - Meaning
   * - ``hit_lookups_per_kcycle``
     - at least 1,000
     - fewest accepted lookups of any slice per 1,000 cycles in the window of
       resident keys
   * - ``load_lookups_per_kcycle``
     - reported
     - the same in the load window
   * - ``load_walker_occupancy_percent``
     - reported
     - share of walker cycles with a table read outstanding in the load
       window, in the slice with the fewest
   * - ``hit_latency_max_cycles``
     - at most 8
     - longest hit, counted as in section Lookup pipeline
   * - ``chain_read_gap_max_cycles``
     - at most 7
     - longest chain-read gap, counted as in section Read requests and the
       chain-read loop
   * - ``cycles``
     - reported
     - length of the run in ``clk`` cycles

Sign-off reads the figures with a ``bench_`` prefix
(``bench_hit_lookups_per_kcycle`` and so on) and holds the three that have a
goal to it.

Resets
======

``+test=resets`` holds each reset for its minimum length
(Specification, section Resets) and sweeps a reset over the crossing of one
register command, starting it at successive cycles from the rise of
``reg_req`` to just past the acknowledge. A core reset is swept over a counter
read, an invalidation of all entries and a configuration update, and a
register reset over a page invalidation. Every access swept by a core reset
must be acknowledged. Its result is judged by the time of its acknowledge
against the fall of ``rst_n`` (Specification, section Core reset alone),
with the acknowledge timed at the falling ``reg_clk`` edge of the cycle in
which ``reg_ack`` is high:

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Acknowledge
     - Counter read returns
     - Configuration update
   * - before ``rst_n`` falls
     - the count from before the reset
     - undone by the reset: default configuration, applied flag clear
   * - within four ``reg_clk`` cycles after
     - the count from before the reset, or 0
     - either of the other two outcomes
   * - later
     - 0, the count after the reset
     - carried out after the reset: applied flag set, busy flag clear, and
       walks under the new configuration

The counter read is of the miss counter of the slice that the last recovery
check used, so its count before the reset is never 0, and no request is sent
between the reset and the acknowledge. After each configuration update, once
every port is ready, the run reads ``STATUS`` until the busy flag is clear
and then sends one walk, which the reference model checks against the
configuration that the applied flag names. The update sweep steps by two
cycles over the first 4 cycles and the last 32 before the acknowledge, where
the four-cycle window lies, and by 64 in between, because each step costs a
whole update and often a second run of it after the reset. In
``+test=resets +seed=2`` the update sweep takes 25 steps and the counter-read
sweep 46.

An update that the core carries out after the reset keeps the ports low
through its own drain and clear, which the Specification, section Core reset
alone, allows: ready then rises when that command's TLB work is done. During
that sweep the ports must therefore be ready within 300 cycles plus the length
of one update (608 cycles in seed 2) after the end of the reset, where every
other core reset allows 300. In ``+test=resets +seed=2`` the ports were ready
at most 556 cycles after such a reset. The invalidation swept under a core reset clears every entry, as the
reset does, so only its acknowledge and the recovery check after it show
anything.

The run also checks that a command after a register reset waits for the old
one and then takes effect, that each request accepted after the reset
completes correctly, and that no read issued before a core reset is answered
after it. It starts from a random state of every flop,
so a reset that fails to reach a flop behind a closed clock gate shows up as a
wrong result. At that start both resets are low together, as at power-up.
``reg_rst_n`` rises after its minimum length, and ``rst_n`` is held low until
then, longer than its own minimum, because the register side's request level
is random until ``reg_rst_n`` reaches the register block (Specification,
section Resets). Sign-off's ``gatesim`` runs the testbench on the netlists from
three random starts and from all ones.

Completion queue and stale walks
================================

The bound of the Specification, section Completion queue, holds only for a
walk that ends alone with the queue empty, so ``+test=review`` checks it on
directed walks in which nothing else ends. The run watches the key, dates
the R beat that ends the walk, and fails when a completion of the walk
reaches the ``rp<i>_cpl_*`` pins more than 40 cycles after that beat. A
completion is counted from the edge that loads it, one edge before the root
port samples it, and the beat is dated at the AXI4 pins of the top. The
walks are:

* R2, a walk in slice 1 at a read latency of 40 cycles with two merged
  requests, followed by 2,000 hits,
* a key found at its bucket head in slice 0, requested three times in
  consecutive cycles at a read latency of 8 cycles, with a hit on one of 30
  resident keys, each in a TLB set of its own, offered behind it in every
  cycle,
* the same with a key whose bucket is empty, requested twice,
* the same with a key whose bucket is empty, requested three times. This
  walk runs last in the test, after the 30 keys have been filled again,
  because R4 invalidates the whole TLB.

A walk that faults fills nothing, so no fill slot carries one of its
completions. Under a hit in every cycle, each completion of such a walk
waits for a slot that the slice makes by lowering ``rp<i>_req_ready``, and
the walk with three requests needs three of these slots within the bound.

For the last three walks the run also checks its own stimulus. It fails
when the requests for the key are not accepted on consecutive edges, when
the line that ends the walk is not read exactly once (a second read would
mean a second walk instead of merged requests), and when the queue of hits
has run dry before the last completion of the walk arrives. Hits are
therefore offered in every cycle from the requests to the last completion.

``+test=invalidate`` ends with the removal of a key through ``INV_COMMAND``
while every slice's walk of it waits for the entry beat, which the memory
model holds back. The key is alone in its bucket at the head of the chain. The
run unlinks it, writes the kind-3 invalidation, and 60 cycles after the
request sends the key again on every port before it lets the beats go. The
walks are stale from the apply edge, so the run fails when a request accepted
after the apply edge or after the acknowledge completes with the removed
translation, by merging onto a stale walk or by a hit on its fill. It does so
in sets 60 and 90, so that the second invalidation follows a page
invalidation of another set. The run then holds eight walks of slice 0 at
their entry beats, each with three requests, across a page invalidation of
an unrelated key, releases the beats shortly after the apply edge while hits
on the same port fill every cycle, and fails when a request accepted before
the apply edge is still open at the acknowledge (Specification, section
Invalidation: every completion held by a walk at the apply edge leaves the
pins before ``inv_done``).

Last, the run holds one walk of slice 0 at its entry beat across a page
invalidation of its own key, in 16 rounds with a hit offered on port 0 in
every cycle. Once ``rp0_req_ready`` falls at the apply edge, it sends six
misses whose buckets are empty, and it lets the held beat go when their head
reads have been answered. Their translation faults then wait in the
completion queue ahead of the stale walk's completion, which therefore stays
in the queue for longer than the acknowledge takes to cross to ``reg_ack``.
The run fails when that completion is still open at the acknowledge. Each
round queues seven completions, so over the 16 rounds the stale completion
takes every entry of the 16-entry queue once, wherever the queue started. The
run prints the smallest lead of the completion over the acknowledge.

Both checks fail on the slice RTL of release 1.1, in both simulators: the
three walks reach the pins 56, 56 and 50 cycles after their beats, and the
requests for the removed key complete with status OK and its old page.

Sets, walk cache and walkers
============================

``+test=sets`` checks rules that no other run can see, by counting the table
reads of each line. Its keys are placed ahead of older keys in their chains, so
that a walk never reads the entry of a key checked later. It fails when:

* a key is read again from memory after four keys were filled into its TLB
  set one after another with no other access to the set, or after four walks
  of one set returned together. The bench takes this from the pseudo-LRU of
  the Specification, section TLB, as every usual four-way pseudo-LRU cycles
  through all four ways on fills alone,
* a fill takes the way that its set touched last, by a hit or by a fill,
* a walk-cache hit, in either way, reads the bucket head from memory,
* a walk reads the old first entry of a bucket that an earlier walk found
  empty after a fault from its cached head,
* a walk from a cached head that ends in a translation fault does not reread
  the head, or does not count the new chain afresh (a key linked ninth at a
  cached head behind a ten-entry chain must be found with the chain limit at
  16),
* ``rp<i>_req_ready`` falls in any cycle of a 200-cycle window of hits while
  two misses wait in the miss buffer behind walkers whose reads are held,
* a request accepted before an invalidation command completes after the
  command has been acknowledged, while every walker holds completions and
  hits keep the completion queue from draining.

The replacement and walk-cache checks were seen to fail on mutants of the
RTL. The refetch check failed while some of its buckets shared a walk-cache
set, and the ready check failed with three misses buffered, where the
Specification lets ``rp<i>_req_ready`` fall as the buffer nears full. The last
check caught none of the mutants tried against it and has not yet been seen to
fail.

Single entries and indices
==========================

``+test=entries`` reaches entries and indices that the other runs pass only by
chance. It fails when:

* ``rp<i>_req_ready`` falls in any cycle of a 200-cycle window of hits while
  misses wait alone in miss-buffer entries 4 and 5, behind walkers 7 and 2
  whose reads are held, with walker 0 idle. The run fills entries 0 to 5 in
  order with the fourth requests of full walks and then lets the walks behind
  entries 0 to 3 end,
* the first reads of all 32 walkers of one slice, held back while the memory
  model keeps ``axi_arready`` low, do not leave in round-robin order of
  walker index once it rises,
* a request gets an old translation after an invalidation has been
  acknowledged, where every walker of every slice held a read of the old table
  at the apply edge. One round invalidates all entries with a domain that
  none of the walks uses, the other one domain,
* one of three keys filled in turn into a TLB set is read from memory again,
  for every set of every slice. A pseudo-LRU bit that a fill fails to update
  sends the third fill over the first key. Fills into the sets whose index has
  the same parity run alongside, so that no set is filled together with one
  whose index differs from its own in one bit,
* a bucket head cached in one way of a walk-cache set is read from memory
  again after a new head was written into that set while the other way held a
  head with bad parity, in eight sets of every slice. The walk-cache SRAM model
  inverts the parity bit of a chosen stored word at its next read,
* an invalidation is acknowledged before the completion of a walk that was in
  flight at its apply edge has left the pins. Counted from a core reset, that
  completion falls in queue entry 15, behind twelve completions of walks that
  started after the apply edge.

The run counts queue entries from the walk completions that it causes, so it
depends on the queue taking exactly one entry for each request that missed.

Test mode, clock gates and the configuration busy flag
======================================================

``+test=modes`` starts in functional mode, takes each reset and a cut-short
configuration update there, then sets ``test_mode`` to 1 with both resets
high and repeats them before it sends traffic. It ends with 16 cycles of
shift with both resets held and a short check of every port in test mode and
again in functional mode. It fails when:

* ``axi_rready`` or a root port's ``rp<i>_req_ready`` changes at another edge
  after ``rst_n`` falls or rises than the table in the Specification, section
  Resets, gives for the spine and the slices. The root ports must also become
  ready exactly two edges earlier after a reset in test mode than in
  functional mode,
* ``reg_ack`` for a read of ``ID``, held through a register reset, is seen at
  or after the edge at which the reset reaches the register block, or first
  rises after the reset at another edge than that one,
* the configuration busy bit of ``STATUS`` reads wrong. The run starts an
  update while every slice has reads outstanding at a latency of 400 to 500
  cycles, cuts its register access short with a register reset once the core
  has taken it, and reads ``STATUS`` every other ``reg_clk`` cycle, as fast as
  the register port allows, until the flag has read clear six times. A read
  must show the flag set when the first synchronizer flop sampled it more than
  one ``clk`` period before the edge at which the flag falls, which is one
  edge after the last root port is ready again, and clear when it sampled it
  more than one period after that edge. The first read after the reset must
  show it set,
* a completion is wrong while traffic, a configuration update and an
  invalidation run in test mode with ``scan_en`` low,
* a port does not recover after the shift.

A check bound to every ICG cell, which compared its test enable with
``scan_en`` and its gated clock with its latched enable, caught the inverted
test enable of a read-return column gate. Sign-off's design check allows a
testbench no reach into the design, so that check was taken out, and no run
sees a clock gate's test enable now: with ``scan_en`` low an inverted test
enable only opens the gate, which no port shows.

In a netlist the scan chains really shift while ``scan_en`` is high, so the
outputs then carry scan data. The checks of ``axi_arvalid``, ``axi_rready``,
``rp<i>_req_ready``, completions and ``reg_ack`` against the reset state are
left out from the rise of ``scan_en`` until 8 ``clk`` cycles and 4 ``reg_clk``
edges after its fall, by which time the held resets have reached every flop
again. Without that window, sign-off's ``gatesim`` failed this run on the
final netlist from all four start states; with it, ``gatesim`` passed all 24
items at the top on the final netlist that the flow builds from this commit.

With the gate check in, the run was seen to fail on seven single changes to a
copy of the RTL, each simulated on its own: the busy flag never set
(``ptw_config.sv`` line 115), the busy flag cleared on entering the resume
state without waiting for the slices (line 116), the test enable inverted at
the read-return beat gate and at the column gates, ``test_mode`` tied to 0 at
the register and at the core reset synchronizer, and the register reset
synchronizer's bypass taking the synchronized reset in test mode as well as
the pin (``ptw_reset_sync.sv`` line 29, in ``u_reg_reset_sync`` only). The
two test-enable changes relied on the gate check, which is gone.

Three things are left unchecked. The register port is held by the
``CONFIG_APPLY`` access until the register reset, so the run sees the busy
flag only after the update has begun and cannot time its rise. A read whose
sample falls within one ``clk`` period of the expected fall may show either
value, so a flag that falls one edge early or late passes. In release 1.0
of the RTL the applied flag of ``STATUS`` rose when the spine loaded its
configuration, about 250 ``clk`` cycles before the busy flag fell, while the
Specification, section Configuration update, sets it in the last step. In
sign-off's bench run of ``+test=modes +seed=12``, 23 reads in functional mode
and 24 in test mode showed both flags set. This run only counts such reads,
and the ``applied`` part checks the flag (see Walk-cache victim and the
applied flag).

Walkers, single sets and invalidation writes
============================================

``+test=walkers`` allocates walkers 0 to 31 of every slice in order, holding
each walk at the read of its entry, so that each check reaches every walker
index. It fails when:

* a slice's parity counter rises by more than 32 over 32 parity walks, one in
  each walker, followed by two lookups of every key. Each key sits alone in its
  TLB set, and the TLB SRAM model spoils the stored copy at the key's next
  lookup. A fill that goes to the victim way instead of the way with bad
  parity (Specification, section TLB) leaves the bad copy behind, and the next
  lookup counts it again. The hook serves one set at a time, so the spoiled
  lookups are issued one by one, and the run fails if a lookup does not read
  its set within 200 cycles,
* a walk reads its entry a second time after its parity walk,
* a request gets a permission fault, or a later hit gets one, when every
  walker of a slice ends in one burst of back-to-back returns, slice after
  slice, with even walkers on entries with permissions ``101`` and odd
  walkers on ``010``, and each request asks for exactly its entry's
  permissions. A walker that takes another walk's permissions while it waits
  for its fill or its completion slot fails here. With the returns of all six
  slices interleaved, each walker had finished before its slice's next return
  and a walker whose permission register loads in every cycle went unseen,
  so the holds are released one slice at a time,
* a key is read from memory a second time after its walker's read returned
  and the key was requested in each of the next 16 cycles, for every walker of
  every slice. This checks the rule of section Miss check and merges that a
  walker keeps its key until its fill has passed the compare stage.

A parity walk with every walker busy can hang in two ways, and the run is
written to avoid both. The TLB SRAM model spoils one set, once, so a wait for
the fault that is armed for several sets together, or for a lookup that merges
or waits in the miss buffer and never reads its set, does not end. Each wait
here has a limit and fails at it. A 33rd miss in a slice whose 32 walkers are
all held waits in the miss buffer until a hold is released, so a test that
waits for its read first stops until the drain limit of 40,000 cycles. Here
each slice holds exactly 32 walks, and every hold is released before the run
drains.

``+test=lru`` works on one TLB set in each slice at a time, so that no other
set is accessed in step with it. It runs on twelve sets (0, 8, 24, 27, 103,
121, 129, 139, 153, 159, 195 and 237, each in every slice), the sets whose
pseudo-LRU logic the mutant netlist below changes in some slice. Each set is
worked twice after an invalidation of all entries. The first time no other
set is touched. The second time, after each of the set's own fills, the keys
in ways 1 and 2 of a full set are hit and a fresh set is filled twice, the
second fill going into way 2. The accesses to other sets reach the mutants
that update one set from another set's hits or writes. In round r, slice p
works on the set at position (p + r) mod 12 of the list, so the twelve
rounds take every set in every slice. It fails when:

* one of four keys filled in turn is read from memory again,
* a key hit and then followed by two fills into its set is read again. With
  the four-way tree pseudo-LRU, the hit points the root and its own half away
  from the key, so the first fill goes to the other half and the second to
  the other way of the key's half. The run checks this once for a key in the
  upper half and once for a key in the lower half.

``+test=overlap`` sweeps a page invalidation against a fill into its own set.
The invalidation's key sits in way 1, which is the victim of a fill held at
its entry read. The test lets the fill go 0 to 23 cycles after ``rp0_req_ready``
falls for the invalidation (``+sweep_step`` sets the step), so that the fill
is written ahead of the invalidation's read, between the read and the write,
and one or two stages ahead of the write in the slot. It fails when the filled
key is read from memory again after the invalidation.

The part begins with an invalidation of all entries, because the way layout
above holds only in empty sets with clear pseudo-LRU bits, and a test run
ahead of it (``invalidate`` fills sets 0 to 31) leaves entries there. The six
slices' fills are let go one a cycle, never together, because the memory
returns one line a cycle and picks among due lines at random. The order
rotates at every step, so each slice takes each delay from 0 to 23 once
(slice p waits 6 * floor(s / 6) + (s + p) mod 6 cycles at step s).

The CPU times of the runs, as sign-off's ``bench`` check gives them, are in
the record of each level's last whole run (see the README).

Walk-cache victim and the applied flag
======================================

``victim`` checks the victim rule of the Specification, section Walk cache.
It counts the reads of bucket-head lines, so every bucket of a round has a
head line of its own. Each round starts with an invalidation of all entries.
In rounds 0 and 1 each slice then works on eight walk-cache sets, two for each
of four patterns.
A set gets a head in each way, then the hits of its pattern, then a third
head, and the run checks which head the third one replaced:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Uses after both heads are written
     - Used last
     - Replaced
   * - none
     - second head
     - first head
   * - hit on the first head
     - first head
     - second head
   * - hits on the first head, then the second
     - second head
     - first head
   * - hits on the second head, then the first
     - first head
     - second head

The third heads of a slice are written one set after another. In round 0 they
follow each other directly. In round 1 a walk-cache hit in a spacer set comes
between each two of them, which moves the parity of any lookup count by one.
Two patterns replace the first head and two the second, so a single victim
bit for the whole walk cache that flips on lookups, on fills or on both
replaces the head used last in some set of each round, whatever its start
value.

Round 2 checks that a lookup that misses uses no way. Each slice works on one
set in each group of sixteen sets (sets 2 and 3 of each group for slices 0
and 1, then 6 and 7, then 10 and 11), because each group writes its victim
bits on a clock gate of its own. Every set takes a pattern that leaves the
first head used last: the hit on the first head in even groups, and the hits
on the second head, then the first, in odd groups. The round empties a fourth
bucket of each set in the table, and after the hits a lookup of that bucket
misses, reads a zero head and ends in a translation fault. The third head must
still replace the second head. If the miss marked way 1 as used, the first
head would be replaced instead. In ``+test=sets +seed=10 +also=victim`` round
2 takes 2,210 of the run's 29,024 cycles. The part fails when:

* a head of the first, second or third fills, or the spacer's, is not read
  from memory exactly once, or a hit of a pattern or of the spacer reads its
  head,
* the zero head of an emptied bucket is not read exactly once by its miss,
* a lookup of the kept head or of the third head reads its head, or a lookup of
  the replaced head does not.

Each set that fails prints a line naming the slice, the set, the pattern and
the buckets, and the round ends with one error.

``applied`` checks the applied flag of ``STATUS`` against the configuration
busy flag. It takes a core reset, checks that ``STATUS`` reads 0, and runs two
updates that keep the configuration, the first while every slice has walks in
flight at a read latency of 300 to 400 cycles and the second at 100 to 200.
As in ``+test=modes``, a register reset cuts each ``CONFIG_APPLY`` access
short once the core has taken it, and ``STATUS`` is then read back to back
until the busy flag has read clear six times. Both flags cross into
``reg_clk`` through two-flop synchronizers of the same kind, and the spine
sets the applied flag one ``clk`` edge before it clears the busy flag, so only
the last read with the busy flag set may also show the applied flag. The part
fails when:

* the first read after the register reset shows the busy flag clear, or the
  flag does not clear within 500 reads,
* in the first update after the core reset the applied flag reads 1 in a read
  with the busy flag set other than the last one, or 0 in the read in which
  the busy flag is first clear or later,
* in the second update the applied flag reads 0 in any read.

The register port is held by ``CONFIG_APPLY`` until the register reset, so
neither flag is seen in the first 20 or so ``reg_clk`` cycles of an update.

Both parts failed on release 1.0 of the RTL in both simulators, in the runs
``+test=sets +seed=10 +also=lru,victim``, ``+test=sets +seed=10
+also=victim`` and ``+test=config +seed=7 +also=applied``. ``victim`` found
the head used last replaced in 24 of the 48 sets of each round: one set of
each pair in round 0, and in round 1 every set of the two patterns that should
replace one of the heads. The four-state simulator printed, among 24 such
lines in each round::

   victim round 0: slice 0 set 0 (hit on the first head): the third head replaced bucket 080, the head used last, and kept bucket 100
   ERROR cycle 54834 (49844.333 ns): victim round 0: the third head replaced the head used last in 24 of 48 walk-cache sets
   ERROR cycle 57697 (52446.800 ns): victim round 1: the third head replaced the head used last in 24 of 48 walk-cache sets

The Verilator build found the other set of each pair in round 0 and the other
two patterns in round 1, as a toggle that reaches the round with the other
value does.

Round 2 was added later and run in the four-state simulator only, in
``+test=sets +seed=10 +also=lru,victim`` and ``+test=sets +seed=10
+also=victim``. It passes on release 1.1. On release 1.0 it fails in 24 of
the 48 sets, four in each slice. It also fails when the victim bits of sets
48 to 63 are written by every access at the compare stage, a miss included:
in the group-3 set of every slice when the change is made in every slice (both
runs), and in slice 0 alone when it is made in slice 0 only (run
``+test=sets +seed=10 +also=victim``)::

   victim round 2: slice 0 set 50 (hits on the second head, then the first): the third head replaced bucket 032, the head used last, and kept bucket 0b2
   ERROR cycle 29031 (26389.406 ns): victim round 2: the third head replaced the head used last in 1 of 48 walk-cache sets

Rounds 0 and 1 pass with that change.

``applied`` found the flag set 24 reads, about 260 ``clk`` cycles, before the
busy flag cleared in the first update, and passed the second::

   cycle 14345: applied, first update after a core reset: 153 STATUS reads, busy in 147, applied in 30, busy first read clear in read 148
   ERROR cycle 14345 (13040.000 ns): applied, first update after a core reset: applied flag 1 in 24 of the 147 reads with the busy flag still set, first in read 124 (STATUS 0000000a)

With ``ptw_walk_cache.sv``, ``ptw_config.sv`` and ``ptw_slice.sv`` of release
1.1, both parts pass, and so does every run of both levels' lists in the
Verilator build. Every run of both lists also passes in the four-state
simulator, ``+test=random`` with seeds 8 and 9 included, with gaps judged as
in Chain-read gaps after an AR stall.

``victim`` adds about 5,100 ``clk`` cycles to its run and ``applied`` about
3,500.

Chain-read gaps after an AR stall
=================================

While ``axi_arready`` is low, the spine's AR and skid registers fill and the
continuations of several slices queue behind them. Once ``axi_arready`` is
high again they leave one per cycle, continuations first and round-robin
among slices, so the last of them can reach the pins up to 10 cycles after
its entry beat. The bound of the Specification, section Read requests and
the chain-read loop, applies only while ``axi_arready`` is high and no
continuation is still waiting from a cycle in which it was low, and the
memory model judges every gap by that rule.

The model notes the edge of every entry beat that a walker continues and the
last edge at which ``axi_arready`` was low, and decides by comparing edges.
The order of its statements within one falling edge therefore changes no
verdict, and a stall drawn at the edge of the entry beat itself counts. A gap
is left out when:

* ``axi_arready`` was low at the edge of the entry beat or at any later edge
  before the AR handshake,
* at the edge of the entry beat, another walker was still waiting for its
  continuation after meeting ``axi_arready`` low at or after its own entry
  beat, or such a continuation was at the AR pins.

At the entry beat the model cannot tell whether a waiting walker will
continue at all, because a walk that matches its entry ends with the next
pointer unused. Each such walker therefore holds the gap open until it
either issues its continuation, which leaves the gap out, or is seen to have
ended its walk: its ID issues a read of another line, or no request and no
read is outstanding. A gap still held open at a core reset is left out. One
still held open at the end of a run fails the run. Every run prints the
number of gaps timed and left out in its summary (``gaps skipped for AR
back-pressure``).

With this rule seeds 1 to 10 of ``+test=random`` pass in both simulators,
and the longest gap judged in each is 6 cycles. The check still fails when
the RTL is changed in a scratch copy. An arbiter that serves first reads
before continuations fails ``+test=random +seed=8`` in the four-state
simulator during warm-up, before any stall is drawn::

   ERROR cycle 874 (794.466 ns): chain read for ARID 1c address a5c0000000380 at edge 875 taken 190 cycles after the previous beat (limit 7)

Two extra registers on the R path fail the same run::

   ERROR cycle 533 (484.497 ns): chain read for ARID 61 address a5c0000001220 at edge 534 taken 8 cycles after the previous beat (limit 7)

One extra register makes the longest gap 7 cycles, which the bound allows, so
that run passes.

Note that the two simulators still draw different stimulus from one seed in
``+test=random`` and wherever ``build_table`` runs. Several statements there
make two draws from one generator in one expression, and the language leaves
the order of those draws open, so a run of one seed is not the same cycle for
cycle in both simulators.

Load window
===========

The power and IR windows are the load window of ``+test=workload``
(``load_start_ns`` to ``load_end_ns``). In it each root port keeps 32 missing
keys outstanding, one for each walker, offers a new one as soon as a walk's
completion arrives and offers a resident key in every other cycle. A new
missing key then finds the walker that has just been released, so no miss
waits in the miss buffer and no replay is needed.

In the workload run with seed 1 every slice accepted at least 968 lookups per
1,000 cycles in the window, and its walkers had a table read outstanding in
96% of their cycles (figures ``load_lookups_per_kcycle`` and
``load_walker_occupancy_percent``; the same in the RTL build and in
sign-off's mutant build). The root ports were not ready in 53 to 95 of the
3,000 cycles, against 56 to 97 walks that ended in the same slices, so each
walk costs about one lookup, the slot of its TLB fill. A walk that ends in a
fault fills nothing. Its completion waits for an empty slot, which the slice
makes when the completion has waited 16 cycles. Replays cost nothing at this
load. A simulation of the same run that followed slice 0's fill and replay
signals counted 93 fills, 97 walk completions and no buffered miss in the
window.

The window used before kept two spare missing keys per port and sent 10% of
the misses to keys already being walked. Three or more misses then waited in
the buffer, ``rp_req_ready`` fell in about every other cycle to keep room for
the lookups in flight, and a slice accepted only 474 to 546 lookups per 1,000
cycles, so the TLB SRAMs were idle in about half the cycles that the power
and IR checks count.

Coverage and mutants
====================

Sign-off's ``coverage`` and ``mutants`` checks run every run in a level's
list: the eleven runs up to ``+test=entries`` at the slice, and twelve at the
top, where ``+test=walkers +also=modes`` is added and the invalidate and sets
runs take ``overlap`` and ``lru`` as well. The figures below come from the
release runs of release 1.2 named in the README.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``ptw_slice``
     - 99.6 % (1,121 of 1,125)
     - 99.4 % (471 of 474)
     - 27 of 30
     - 15 of 20
   * - ``chitral_ptw``
     - 100 % (1,473 of 1,473)
     - 99.5 % (630 of 633)
     - 27 of 30
     - 17 of 20

At the top the uncovered branches are an event-counter byte clocked with no
event and no clear (``ptw_event_counters.sv`` line 74), an invalidation
marker kept waiting for its slot (``ptw_invalidate.sv`` line 110) and a read
beat without ``RLAST`` (``ptw_read_return.sv`` line 55), which the fabric
never sends. The slice's runs do not include ``overlap``, so its uncovered
lines are still the two cases in which an invalidation write meets a fill
into its own set one or two stages ahead. No exclusion is used.

Four slice mutants survive in the whole draw. Three of them change nothing
that an input of the Specification can show:

* A clear forwarded into a fill's victim choice, taken as a touch of way 3
  instead of a cleared set (``ptw_slot_scheduler.sv`` line 165). Only a fill
  taken in the slot right after the last clear of an invalidation of all
  entries, into set 255, meets it. The four ways of that set are then empty,
  and the mutant picks way 0 or way 1 where the design picks way 0, both in
  the same half of the tree. The set then behaves as before with ways 0 and 1
  swapped, so no later lookup differs.
* Walker 31 taking walker 29's fill as its own fill passing the compare stage
  (``ptw_walker_pool.sv`` line 712). In the workload run a fill waits one
  cycle in the fill register and passes the compare stage five cycles after
  it is taken, so walker 31's fill is always issued before walker 29's passes.
  The mutant then only releases walker 31 one cycle before its own fill passes
  the compare stage, and any request that reaches the miss check in that cycle
  entered the pipeline behind the fill and gets it forwarded.
* The first-read channel's output register loading only on the spine's ready
  (``ptw_read_request.sv`` line 28). That delays a first read by a cycle while
  a continuation or another slice has the turn. No rule of the Specification
  bounds the latency of first reads.

The surviving control mutants at the slice are the invalidation marks of two
walkers (walker 31 never marked, walker 24 not marked at allocation by a
marked request), a hit's pseudo-LRU update on one set, a walker's head flag
after its first read, and the age of a completion-queue entry counting past
its limit instead of holding there (``ptw_completion.sv`` line 113). The last
was not analysed.

The fourth is the pre-apply mark of a completion-queue entry
(``ptw_completion.sv`` line 93), inverted. Synthesis unrolls the loop over
the 16 entries, and a drawn gate feeds one entry alone, so the mutant shows
only when the last completion owed to an invalidation sits in that entry and
waits longer than the path from ``inv_done`` to ``reg_ack``. The
stale-completion rounds of ``+test=invalidate`` send the stale completion
through every entry, and caught the mutant of the draw in which its gate fed
entry 15. The draw on the current netlist survives them; which entry its gate
feeds was not traced.

The top level meets both bars. Its prover for survivors was ended by the
machine for lack of memory, so no survivor there is proved equivalent or set
aside. The survivors of the whole draw are:

* the carry into the top byte of slice 1's parity counter, which shows
  only after 16,777,216 parity events (see below),
* the inverted test enable of read-return column gate 0, which opens that
  gate in every cycle with ``scan_en`` low and changes no port. The gate
  check that caught it reached into the design and was taken out.

Its surviving control mutants are two of the completion queue's age
(``ptw_completion.sv`` line 112: an entry's age cleared at the write pointer
in every cycle without a push in slice 0, which makes each slot one cycle
early, and never cleared at a push in slice 1, which makes a slot for an
entry that has waited less than 16 cycles) and the result permission
register loaded in every cycle (see below). The two age mutants were read
from the RTL, not simulated. An early slot lowers ``rp<i>_req_ready`` for
one cycle, and no check of the testbench holds the Specification's 16-cycle
wait as a lower bound, so these stay as survivors that a check of the
earliest slot would catch.

Before the walker and single-set runs, the surviving control mutants at the
top were the preferred-way flags of two walkers (a fill over a way with bad parity), the pseudo-LRU updates of three
single sets in slices 4 and 5 (a bit that every write but its own updates, a
set that every write updates, and a set whose hits update nothing), the
result permission register loaded in every cycle, a walker that releases its
key before its fill has passed the compare stage, and a walker's head flag.
The three-fill check of every set catches a set whose own fills update
nothing, but not these three, whose bits are disturbed by the accesses to
other sets. The new runs catch six of the eight. The result permission
register and the head flag survive (see below).

The runs from ``+test=walkers`` on were run by hand against the mutant
netlist of a later sign-off mutants check of the eleven runs, each mutant
chosen by its select plusarg, in the four-state simulator. Each passes with no
mutant selected. That check left the same survivors as the one above, and
the new runs catch these of them. The seven were run again in the same way
against the mutant build of a later sign-off check that includes the new runs,
in its own simulator and with its random start state, and fail there too:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Mutant
     - Draw
     - Run and check
   * - walker 14 of slice 1 dropping its preferred way at every edge
       (``ptw_walker.sv`` line 158)
     - control
     - ``walkers``, parity counter
   * - walker 16 of slice 0 never loading its preferred way
       (``ptw_walker.sv`` line 144)
     - control
     - ``walkers``, parity counter and entry reads
   * - walker 17 of slice 1 never setting its fill-sent flag
       (``ptw_walker.sv`` line 270)
     - control
     - ``walkers``, key read again across its fill
   * - bit 2 of set 103 in slice 4 updated by every write but its own
       (``ptw_lookup.sv`` line 558)
     - control
     - ``lru`` part 0
   * - bit 2 of set 121 in slice 5 not updated by hits
       (``ptw_lookup.sv`` line 560)
     - control
     - ``lru`` part 0
   * - bit 2 of set 159 in slice 5 updated by every write
       (``ptw_lookup.sv`` line 558)
     - control
     - ``lru`` part 0
   * - way 1 of a fill two stages ahead left out of an invalidation write's
       mask in slice 0 (``ptw_lookup.sv`` line 200)
     - whole
     - ``overlap``

The invalidation-write mutant escaped ``overlap`` after ``invalidate``
because the part took the TLB as ``invalidate`` left it. That test fills
sets 0 to 31 of every slice with its hit keys, so in the sets of the first
16 steps the invalidation's key and the fill's victim were not in way 1, and
a mutant of way 1 alone changed nothing. The mutation was applied by hand
to slice 0 of a copy of the RTL, with a probe that printed the slot and the
two stages ahead of it at each invalidation write. In the Verilator build
the key sat in way 2 of sets 16 to 31, and the fill of step 2 was in stage 1
beside the write, as the mutant needs, but in way 2 as well:

.. code-block:: text

   set 18 slot_mask 0100 | p0 fill=0 set 18 mask 0100 | p1 fill=1 set 18 mask 0100 | clear 0100

In the four-state simulator the key sat in way 3 (masks ``1000``) in those
sets. Sets 32 to 39 had the right layout, but their fills come after the
write. A second cause was the release of all six fills in one cycle. The
memory returns one line a cycle in a random order, so each slice's fill came
0 to 5 cycles after its step, and in the four-state simulator slice 0's fill
was never in stage 1 at the write, even in ``+test=overlap`` alone.

The part now empties the TLB first and lets the fills go one a cycle in a
rotating order (see Walkers, single sets and invalidation writes). The probe
then shows every slice meeting each case of the sweep (the fill ahead of the
read, dropped from the queued mask, one stage and two stages ahead of the
write, and after it), in the same steps in both simulators and whether the
part runs alone or after ``invalidate``. With seed 6 and the mutation applied
by hand, a failing run catches the mutant:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Old part, four-state
     - Old part, Verilator
     - New part, four-state
     - New part, Verilator
   * - ``+test=overlap``
     - pass
     - fail, set 18
     - fail, set 19
     - fail, set 19
   * - ``+test=invalidate +also=overlap``
     - pass
     - pass
     - fail, set 19
     - fail, set 19

No sign-off mutants check has been run with the new part, so the mutant
counts at the start of this section are still those of the recorded check.

Two control survivors change nothing at the pins:

* The result permission register of the walker pool loaded in every cycle
  instead of on a read return. A walker takes that register only in the cycle
  after a return, and the register then holds the returned entry's
  permissions in both versions, because it loads from the return register at
  the edge that ends the return's cycle either way.
* A walker's head flag cleared at every read return instead of only at the
  first-read step. The flag differs only after a walk has ended on its head
  read (an empty bucket or a read error), and a walker issues no read until it
  is allocated again and its walk-cache result sets the flag anew.

These two were read from the netlist and reasoned, not proved. Both pass
``+test=walkers`` in both simulators. A change at the walker instead, its own
permission register loaded in every cycle, was applied by hand to walker 13
and to walker 31 of a copy of the RTL, and the permission check of
``+test=walkers`` catches both.

The carry into the top byte of slice 1's parity counter
(``ptw_event_counters.sv`` line 49) steps that byte on an event when the low
byte is not full. The upper bytes are clocked only on the low byte's carry,
so the mutant shows first at the event that should carry into the top byte,
the 16,777,216th. A slice makes at most one parity event a cycle, so a run
that reached it would take at least 16.8 million cycles, about 50 minutes of
CPU time at the 4,500 to 6,000 cycles per second of the present runs in the
sign-off build. No such run was added.

In release 1.0 of the RTL the walk cache's victim choice differs from the
Specification, section Walk cache, which asks for the way not used last in the
set. That RTL flips one toggle for the whole cache at every lookup
(``ptw_walk_cache.sv`` lines 230 to 246). The ``victim`` part checks the rule
(see Walk-cache victim and the applied flag).

An earlier top-level mutants check left an empty log for its repeat of
``+test=random +seed=9``. Run by hand through the same wrapper, with the same
binary and arguments, that run passed in 6.3 s of CPU time and wrote its whole
log. The wrapper limits a run's CPU time to about seven times its first run's,
and other sign-off runs were writing their results on the machine at the same
time. The process was ended from outside before it wrote anything, because
the simulator buffers its output. The testbench now writes its log out every
1,024 cycles and at every error, so a stopped run shows how far it got.

Sign-off and the project's own checks
=====================================

Sign-off (``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``,
``rtl``, ``crossings``, timing, layout and ``ir``) runs at both levels. The
project's own scripts cover what it does not measure: standard-cell
utilization, channel widths, pin sides and order, macro orientation, chain
lengths and domains, the SLVT share, the share of gated flops, the idle and
one-busy power ratios, SRAM enables in idle cycles, clock-tree slew, flat
timing across the hierarchy, a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, and
``check-status-sync``, which reads the busy and applied flags of ``STATUS``
across the register clock's synchronizer at 300 phases. A mutant that
survives gets a better test.

Whole-die DRC
=============

Sign-off runs the flow's KLayout deck for ASAP7 on sampled windows of 10 um
only. ``make drc-full`` runs the same deck on the whole merged GDS of each
level, the slice first and then the top, and ``make drc-full-slice`` or
``make drc-full-top`` runs one level. A level is checked in parts, each of
them one KLayout process whose result is kept under
``$(CHECKS)/work/drc/<level>/parts``. A run that is stopped, by you or by the
kernel, loses only the parts in progress, and the next run of the same target
checks only the parts that are not done.

The deck itself is never changed. The script writes run copies of it beside
the parts (``drc_wide.drc``, ``drc_short.drc`` and, at the top,
``drc_upper.drc``), in which the thread count is set, deep mode is taken out,
the clip box of a part is read from the ``clip`` variable, and the rule lines
of other parts and the derived layers that no kept line reads are commented
out.

Parts
-----

Each rule line of the deck has a reach. It is the sum of the distances by
which the line and the derived layers that it reads size or measure, or the
largest edge length or box size that they select by, if that is larger. The
deck writes 100 mm for an open bound, so distances and bounds of 1 mm or more
are read as reaching across the whole level. A notch check pairs edges of one
polygon, so whether it marks depends on how the polygon is joined anywhere
along its length, which a clip can cut. Lines with a notch or isolation check
are therefore read as reaching across the whole level too.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Part
     - Rule lines
     - How it runs
   * - ``wide``
     - Reach of 10 um or more (``GATE.AUX.2``, ``ACTIVE.AUX.3``, the two
       lines of ``ACTIVE.LUP.1``, and the notch checks ``M4.S.4`` to
       ``M7.S.4``)
     - On the whole level in tiles of 1 mm with a border of at least
       ``DRC_BORDER`` (5 um), so that either level fits in one tile. Every
       marker counts.
   * - ``rCC-RR``
     - All other lines
     - Flat on one region, with the input clipped to the region grown by the
       halo. Only markers whose box centre lies in the region count.

The regions tile the level's bounding box in equal steps of at most
``DRC_REGION`` (40 um). A region's own rectangle is closed at its lower and
left edges and open at the others, and the outer regions reach to infinity,
so every marker has its centre in exactly one region. The halo is the largest
reach of a region's rule lines, 2 um (``M8.W.5`` and ``M9.W.5``, which shrink
by 1 um twice). The script derives it from the deck and prints it in the
report. A marker counted in a region therefore sees every shape that its rule
can reach, and the edges that the clip cuts into shapes mark only in the halo.

Parts run side by side, ``DRC_JOBS`` at a time (``THREADS`` by default), each
with ``THREADS`` divided by ``DRC_JOBS`` threads. A region runs flat on one
thread, so keep ``DRC_JOBS`` at ``THREADS``. In ``drc-full-slice`` on the
release 1.0 slice, a region of 40 um took up to 1.3 GB. ``DRC_TIMEOUT``
(7,200 s) limits each part.

A part is done only when KLayout exits with status 0 and writes a fresh report
that the script reads in full. The script then writes a stamp with the
SHA-256 of the GDS, of the run copy and of the report, and with the part's
settings (its kind, rectangle, clip box and tiles). A rerun keeps a part only
when all of these match, so a new GDS, a changed deck or other regions check
the part again. The thread count and the time-out are not in the stamp,
because they don't change the markers. The level's box and, at the top, the
coverage checks below are kept in ``layout.json`` with the digests of both
GDS files.

Each KLayout process gives way when memory runs out (``oom_score_adj`` 1000)
and ends with the script. Before a part starts, the script waits until at
least 6 GB are available (``MemAvailable``, the available column of
``free``), for up to two hours. A part that is killed is started again up to
twice before the level fails.

Top level
---------

The slice is placed six times in the top. ``make drc-full-top`` checks the
slices' interiors only for what the top draws over them and leaves the rest
to ``make drc-full-slice``. The script finds the instances of ``ptw_slice`` in
the top GDS and shrinks each instance's box by the band to give its interior.
The band is 10 um (``DRC_BAND``), the bound of the split: every rule that
reaches 10 um or more runs in the wide part over the whole top, the slices
included, and every rule that is left to the slice's own run reaches 2 um at
most (the halo). The deck's largest distance, 30 um of ``ACTIVE.LUP.1``, is
therefore checked on the whole top and does not set the band. The regions are
cut at the interior edges.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Area of the top
     - Rules that ``drc-full-top`` checks there
   * - Whole die, slices included
     - The wide part
   * - Spine, channels, and a band of 10 um inside each slice's edge
     - All other rules
   * - Interior of each slice
     - Rule lines that read M6 or a layer above it (``DRC_UPPER``), V5 lines
       that read M6 among them

Before any part runs, the script fails the top when

* the top draws a shape on a deck layer below M6 (any deck layer not in
  ``DRC_UPPER``) over an interior or within the halo of one, other than
  through the instances of ``ptw_slice``,
* an instance of ``ptw_slice`` reaches into another's interior or its halo, or
* the ``ptw_slice`` cell in the top GDS differs from the slice GDS that
  ``drc-full-slice`` checks (KLayout's layout comparison, cell by cell,
  leaving aside layers that hold no shape in the slice's tree).

Together these make the coverage sound. Within the halo of an interior, the
layers below M6 are exactly those of the slice's own GDS, so a region rule
that reads only these layers marks the same in the top as in the slice's own
run, where it was checked. A rule that reads M6 or above sees the top's power
straps and vias and is checked over the whole top, and the wide part runs on
the whole top. Markers of the other rules inside an interior are counted once
in the slice's report and not in the top's, while the wide part counts every
instance. The band could be as narrow as the halo; the script refuses a band
below it. A band of 30 um, the deck's largest distance, would leave about
two thirds of each slice's area to the top's regions, which check it again
with the same rules. If the top fails these conditions,
``make drc-full-top DRC_COVER=`` checks the whole top in regions instead.

Report
------

The check passes when every marker belongs to a rule that the deck also marks
on a stock layout. The stock set is kept in ``scripts/drc_full_stock.txt``
and is written by ``make drc-stock``, which builds the flow's own ``gcd``
example for ASAP7 to GDS with the flow as installed and runs the check on it.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stock rule
     - Markers on gcd
     - Rule
   * - ``GATE.S.1``
     - 22
     - Exact gate pitch of 54 nm
   * - ``LIG.S.4-5``
     - 35
     - LIG spacing of 31 nm between edges of 24 nm or less
   * - ``M1.S.2``
     - 9
     - M1 spacing next to a long edge (the deck writes it under a blank
       category name, and the check names it from its description)
   * - ``V1.S.4``
     - 36
     - V1 corner-to-corner spacing of 27 nm where one via has an M2 end-cap
   * - ``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``
     - 56, 112, 16
     - Via as wide as the metal above it, across that metal

The check fails on any marker of another rule. It can't pass when the GDS is
missing, when a part's KLayout exits with an error, is killed more than twice
or runs past ``DRC_TIMEOUT``, when its report is missing or older than the
part, when a report holds a category, item or element that the check does not
read, or when the coverage of the top is not sound.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Line
     - Content
   * - ``LEVEL``
     - Verdict, markers counted, outside and inside the stock set, seconds of
       all parts, wall seconds of this run, threads, jobs, parts and those
       kept from an earlier run, region size, halo, GDS and its SHA-256
   * - ``RULE``
     - Each rule marked, stock or new, with its count
   * - ``PART``
     - Each part with its kind, seconds and markers counted, ``kept`` when an
       earlier run finished it, or ``ERROR`` and the reason
   * - ``COVERAGE``
     - What the parts cover, and at the top each instance's box and interior
   * - ``SPLIT``
     - With ``--check-split``, whether the regions gave the counts of one
       whole run
   * - ``HALO``, ``BAND``
     - The halo and the band with the deck lines that set them
   * - ``UNCHECKED``, ``STEPPED``
     - Rules left out and rules grown in steps (``DRC_LEAVE_OUT``,
       ``DRC_GROW_IN_STEPS``)
   * - ``RESULT``, ``FIGURE``
     - The verdict, and markers outside and inside the stock set

``make drc-full-bad`` runs the check on a GDS that ``tests/cases/drc_bad.py``
draws, two M2 wires 10 nm apart and an NMOS transistor with no substrate tap.
It passes only when the check fails on it with markers of ``M2.S.1`` and
``ACTIVE.LUP.1``, and when the regions give the same counts as one whole run
of the same rules (``--check-split``). Its regions of 0.9 um cut the M2
marker, which must still count once. The stock set was written again with the
latch-up rule in, and the stock layout marks no latch-up marker. You can
compare the regions with one whole run on a window of a real level with the
script's ``--window X1,Y1,X2,Y2`` and ``--check-split``.

What the check does not cover:

* The SRAM macros have no layout, so nothing inside them is checked, only the
  shapes around them.
* The deck is the flow's deck for the predictive ASAP7 kit, not a foundry
  deck. Several rules are not coded in it, and its grid section is off.
* ``ACTIVE.LUP.1`` (latch-up, taps within 30 um) grows each device region by
  30 um and merges the result. Grown at once, that had not finished after 15
  minutes in deep mode and 12 in tiled mode on the slice. The run copy grows
  by 1 um and then by 29 um (``DRC_GROW_IN_STEPS``), which gives the same
  merged region, equal in area on a random test, from a few large polygons.
* A marker larger than the halo, such as a strap wider than a maximum-width
  rule allows, is cut at the region edges and counts once in each region that
  holds the centre of its piece. Such a rule is still marked, but its count
  can differ from that of one whole run.
* Selections by interaction, area, holes or box size act on whole polygons,
  which the clip cuts. The reach covers the bounds of these selections, and
  the deck applies the others to vias, devices and spacing markers far
  smaller than the halo. Long gate-cut and well polygons are cut too, but by
  reasoning their selections (interaction with the gates next to them,
  minimum areas) don't change. This has been compared with one whole run
  only on the windows that ``--check-split`` ran.

Results on release 1.1
----------------------

``make drc-full-slice`` on the slice GDS of release 1.1 (the layouts of
commit 9b395d0, which commit 69a8d01 rebuilds byte for byte) finished all 21
parts in 6,799 s of wall time at three jobs of one thread (18,461 s of part
time), beside a whole sign-off run. It fails: 11,110 markers of six rules lie
outside the stock set, and 103,868 markers of six stock rules inside it. The
latch-up rule ``ACTIVE.LUP.1`` marks nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Rule
     - Markers
     - Where, from ``make drc-where`` and ``make drc-cells``
   * - ``M4.S.5``
     - 6,726
     - M4 wires of the router on adjacent tracks whose facing run is shorter
       than 44 nm. No kit cell draws M4, and the router's technology LEF has
       no parallel-run-length rule for it.
   * - ``V0.S.1``
     - 1,992
     - One marker in each of the 1,895 ``ICGx1`` clock gates and the 97
       ``TIELOx1_ASAP7_75t_L`` cells, exactly their count in the netlist. The
       deck marks ``V0.S.1`` once in each of these kit cells placed alone
       (``make drc-cells``), so it is drawn into the kit's cell layouts.
   * - ``M5.S.5``
     - 1,866
     - As ``M4.S.5``, on M5.
   * - ``LIG.LISD.S.7``
     - 388
     - Four in each of the 97 ``TIELOx1_ASAP7_75t_L`` cells, which mark the
       same four when placed alone. The deck writes this rule's category as
       ``LIG.LISD.S.7LIG.LISD.S.7``.
   * - ``M4.S.3``, ``M4.S.4``
     - 83, 55
     - Tip-to-tip spacing of M4 wires of the router on adjacent tracks (40
       nm), which the router's end-of-line rule does not cover.

None of these is fixed in release 1.1. The cell markers are in the kit's
layouts, which the project doesn't change. The M4 and M5 markers come from
rules that the router is not given, so fixing them needs those rules in the
router's technology data and a new route, not an ECO. Sign-off's DRC, which
samples windows, passes on the same GDS. The flow's stock example, from which
the stock set is drawn, has no clock gate or tie-low cell and little M4 and
M5, which is why these rules are outside the stock set.

Release 1.0's slice, in a run of the same check before its split was
committed, gave the same six rules with 6,082, 1,982, 1,684, 388, 85 and 55
markers.

``make drc-full-top`` on the top GDS of release 1.1 finished all 161 parts:
88 regions outside the slice interiors with every rule, 72 over the interiors
with the rules that read M6 or above, and the wide part over the whole die.
Its coverage checks passed (nothing below M6 drawn by the top within 2 um of
an interior, and the slice cell equal to the slice GDS). The last run took
6,036 s at six jobs and kept 79 parts from earlier runs that had given way to
sign-off's runs for memory; the parts took 57,468 s in all. It fails with
2,545,352 markers of eight rules outside the stock set, and 367,659 of six
stock rules; the latch-up rule marks nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Rule
     - Markers
     - Where
   * - ``V7.M8.AUX.2``
     - 2,161,250
     - Vias of the top's power grid between M7 and M8: a via must be as wide
       as the M8 above it, and the grid's via arrays are narrower than their
       2 um straps. M8 carries only the grid, since signals stop at M7. The
       same rule on V2, V4 and V5 is in the stock set; the stock example has
       no M7 or M8.
   * - ``V6.M7.AUX.2``
     - 372,848
     - The same rule between M6 and M7. In two regions read marker by marker
       (``r03-04`` and ``r05-02``), every marker lies on a 0.544 um M7 strap of
       the grid.
   * - ``M4.S.5``, ``M5.S.5``
     - 6,956, 1,382
     - As in the slice, in the spine and the bands.
   * - ``V0.S.1``
     - 2,484
     - In the ``ICGx1``, ``TIELOx1`` and ``TIEHIx1`` kit cells of the spine
       and of the slices' bands (``make drc-where``).
   * - ``M4.S.4``, ``M4.S.3``
     - 353, 71
     - ``M4.S.4`` is a notch check and runs over the whole die, so it counts
       the 55 of each slice six times.
   * - ``LIG.LISD.S.7``
     - 8
     - In one ``TIELOx1`` and one ``TIEHIx1`` cell.

Before the check ran in parts, every whole-level run was ended by the kernel
when sign-off's equivalence prover, in a mutants check or a whole run beside
it, filled the machine's 48 GB, which the check gives way to by design, or by
hand:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Mode, threads
     - How far it got
   * - ``ptw_slice``
     - tiled, 3
     - Line 272 of the run copy's 569 in 2,971 s at under 4 GB, past the
       latch-up rule, when the kernel ended it.
   * - ``ptw_slice``
     - tiled, 5
     - Ended by the kernel after 1,029 s.
   * - ``ptw_slice``
     - deep, 3
     - Line 196 of 561 after 59 minutes on one core most of the time; ended
       by hand, since it ran slower than the tiled run.
   * - ``chitral_ptw``
     - deep, 3
     - Ended by the kernel after 306 s.

At the pace of those tiled runs, the slice needed about 100 minutes at three
threads in one process, and the top, whose six slices the flat run checked
six times over, about seven times that.

Metal gaps at every edge
========================

The flow's deck for ASAP7 checks M1 to M3 spacing with rules that drop every
marker touching an edge of 36 nm or less (``M*.S.1``) or, for the wider
edge-length rules, every marker touching an edge of another length class. A
gap under 18 nm at a wire end or a via pad is therefore not marked by any of
them, in sign-off's windows or in ``make drc-full``. ``scripts/metal_gaps``
measures these gaps over the whole GDS of each level, with KLayout's
hierarchical engine, at every edge whatever its length:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - Rule
   * - ``drc-gaps``
     - No two edges of one metal closer than its smallest spacing in the
       design rule manual: 18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6
       and M7, 40 nm on M8 and M9 (Euclidean distance, slice up to M6). Every
       other spacing rule of a layer is wider, so a gap under these values
       breaks a rule. It runs in ``make signoff`` and in CI.
   * - ``drc-tips``
     - The design rule manual's M1 to M3 spacing by the lengths of the two
       facing edges (projection): 25 nm where one edge is 36 nm or less and
       the other longer (``S.2``), 27 nm where both are 24 to 36 nm
       (``S.3``), 31 nm where both are under 24 nm or one is under 24 nm and
       the other 24 to 36 nm (``S.4``, ``S.5``). It is run by hand and fails
       (see below).

Each writes ``$(CHECKS)/<target>.txt`` with a count for each layer and rule,
the first 20 places of each, and the total as its figure. A missing layer, an
empty layer or an unreadable GDS fails the run. ``make drc-gaps-bad`` and
``make drc-tips-bad`` run them on ``tests/cases/gaps_bad.py``, which draws an
M3 wire end 14 nm from a 90 x 34 nm pad and a pad end 21 nm beside a wire:
``drc-gaps`` reports the first and ``drc-tips`` both, while the flow's deck
marks neither.

On release 1.3's GDS, ``drc-gaps`` found one gap, at the top: an M3 wire of
the top ends 14 nm below the M3 pad of a top-row slice's grid via stack at
(41.769, 164.136) um. The slice draws its edge rails and those via stacks up
to 23 nm beyond its outline, and its abstract did not cover them, so the top's
router did not see them. The abstract now carries every shape that the slice
GDS draws beyond its outline as an obstruction (``flow/abstract_obs.py``).
With it, ``drc-gaps`` finds no gap at either level (``runs/metal-gaps.rst``).

``drc-tips`` fails at both levels on ``M3.S.2`` alone: 2,894 markers in the
slice and 18,344 in the top, of which 17,364 are the six slices'. The places
listed are 21 nm gaps between the 34 nm end of a grid via pad on M3 (the
90 x 34 nm pad of each M2-to-M5 stack on a rail) and a router wire on the next
track. The router's technology LEF has no end-of-line rule for M3, so it keeps
18 nm there. The flow's own ``gcd`` example breaks the same rules (8
``M3.S.2`` markers, and 84, 19 and 10 of ``M1.S.2``, ``M1.S.4`` and
``M1.S.5``). This is not fixed: it needs the rule in the router's technology
data, or keep-outs on the tracks beside every grid pad, and a new route of
both levels.

Murphi models
=============

Three models, run by ``make model`` outside CI, check the protocol at the
smallest size at which requests collide: two keys that share one bucket and
one TLB set, two walkers and one waiting slot each, a two-entry miss buffer
and a short completion queue, and for the walk cache three buckets for the two
ways of each of two sets.

The message model describes requests, walk-cache lookups and fills, table
reads and their returns, TLB fills, invalidations and completions as messages
between the slice's units, the spine and memory. A message that its receiver's
state doesn't expect is an error. It checks that no two walks hold one key,
that each request gets one completion and no more, that no request accepted after
an invalidation is reported done receives a translation or a bucket head read
before it, that no configuration change meets a busy walker, that the applied
flag of ``STATUS`` keeps its value until the busy flag clears, and that the
system can't deadlock.

The pipeline model follows the lookup pipeline and the walker pool cycle by
cycle, with the TLB, the walk cache, the walkers, the miss buffer and the
completion queue as tables, and only the stalls and bypasses that the
Specification states (fill forwarding, the miss check's view of the walker
allocated one slot ahead, the reserved slots and the walker reservation). It
checks that a set never holds one key twice, that no hit is lost to a fill in
flight, that no completion or buffered miss waits without bound, and that the
miss buffer never overflows.

The walk-cache model follows the ways of two sets and the victim bit of each
through lookups, fills, refreshes after a fault and clears. It checks that a
fill never evicts the way used last in its set while the other way is valid,
unless that way was used after the fill's lookup chose it. Without that
exception the check fails, and one bucket can be held in both ways, because
the Specification chooses the way at the lookup. Both traces are given with
the models' results.

Each counterexample that a model finds becomes a directed case in
``+test=review``, and what the models leave out is listed with their results.
