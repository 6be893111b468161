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
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``+test=workload``
     - Sustained workload with all six slices offered a request every cycle
       and every walker busy, mixed with a window in which only resident keys
       are offered and no walk is in flight. During full load each port keeps
       at least 34 missing keys outstanding, and the 3,000-cycle load window
       opens once every walker of every slice has issued a read and every
       slice has finished 32 walks (the run fails if that takes over 8,000
       cycles). In the window every slice must use all 32 walkers, and no port
       may be short of missing keys for more than 5% of it. Measures all
       figures and gives the activity for power. Covers R3 and S2.
   * - ``+test=resets``
     - Each reset alone at its minimum length, in mid-traffic, at every cycle
       of a command's crossing between the clocks, both resets together, and
       an access in the first cycle after each reset ends. Starts from a
       random state of every flop. Covers R6, R7 and S3.
   * - ``+test=review``
     - Directed cases of the design review: R1, R2, R5, M1, M2 and S5.
   * - ``+test=corners``
     - An entry linked at a bucket head after the head was cached, a long
       chain while every slice floods first reads, buffered misses under a
       stream of new misses, an invalidation against queued walk
       completions, and a configuration update under full load.
   * - ``+test=faults``
     - Empty buckets, null next pointers, the chain limit (including 0 as
       256), permission faults on hits and walks, read errors on heads and
       entries, and S1 (an entry linked at a bucket head after its head was
       cached).
   * - ``+test=invalidate``
     - All three kinds against traffic, against walks in flight and against
       the walk cache. Covers R4 and S6.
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

Bounds checked in every run
===========================

Every run fails on its own, with the request or read named, when one of these
is broken:

* a hit takes longer than the bound in the Specification, section Lookup
  pipeline. The checker counts a request as a hit when its key is resident in
  that slice. A key becomes resident at the first completion of a walk that
  found it, and stays resident, by the rules of section TLB, while no request
  for another key of the same set that is not resident has been outstanding
  since, and no invalidation, configuration update or core reset has
  intervened,
* a chain read leaves later than the bound in section Read requests and the
  chain-read loop, measured only while the memory model holds
  ``axi_arready`` high,
* a walk's completions miss the bound in section Completion queue, in the
  cases to which it applies,
* an accepted request has no completion 50,000 cycles after it was accepted,
* ``rp<i>_req_ready`` or ``axi_arvalid`` is high while the logic behind it is
  in reset, or ``reg_ack`` rises for an access that needs the core while the
  core is in reset,
* a handshake rule of the Interface document is broken (``axi_arvalid``
  dropped or changed before ``axi_arready``, ``reg_ack`` longer than one
  cycle, a completion for a tag that is not outstanding).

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
     - the same under the sustained workload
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
(Specification, section Resets) and repeats the run with the reset starting in
each cycle of one register command's crossing, from the request level rising
to the acknowledge level falling. It checks that the interrupted command is
carried out again and acknowledged after a core reset, that a command after a
register reset waits for the old one and then takes effect, that each request
accepted after the reset completes correctly, and that no read issued before a
core reset is answered after it. It starts from a random state of every flop,
so a reset that fails to reach a flop behind a closed clock gate shows up as a
wrong result. Sign-off's ``gatesim`` runs the testbench on the netlists from
three random starts and from all ones.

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

Coverage and mutants
====================

Sign-off's ``coverage`` and ``mutants`` checks run all ten runs at each level.
The figures below come from ``signoff run --only coverage`` and
``signoff run --only mutants`` at the commit under test.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``ptw_slice``
     - 99.6 % (1,091 of 1,095)
     - 99.3 % (456 of 459)
     - 24 of 30
     - 16 of 20
   * - ``chitral_ptw``
     - 99.7 % (1,436 of 1,440)
     - 99.2 % (611 of 616)
     - not judged
     - not judged

The uncovered lines are the two cases in which an invalidation write meets a
fill into its own set one or two stages ahead, which need a fill and the write
in the same cycle. The uncovered branches are those two, an invalidation
marker kept waiting for its slot, an event-counter byte clocked with no
event and no clear, and a read beat without ``RLAST``, which the fabric never sends. No
exclusion is used.

The slice misses its bar for all mutants, which stands as an open item with
its reason. Two survivors change nothing that a legal input reaches: a clear
forwarded into a fill's victim choice (no fill meets a TLB clear, because
every walk is stale at an invalidation of all entries) and a lost reset of a
walk-cache stage valid (the slice reset always lasts several cycles). Four
more each act on one completion-queue entry, one miss-buffer entry or one
walker index, and no run yet reaches that index in the cycle that shows them.
At the top level the mutant draw was not judged. With the bench of commit
f5d3905 and no mutant on, the workload run failed on the RTL as the mutant
flow reads it: slice 0 issued reads from 31 of its 32 walkers in the load
window. The cause was the bench. Walkers are taken lowest-free first, so the
last walker works only while all others are busy, and the old workload's 3%
of misses left that to a few cycles of timing (workload seeds 2 and 23 failed
the same rule in the plain simulation). With the workload of commit 25cecd6
the no-mutant runs pass in the mutants check, but its repeat of
``+test=random +seed=9`` left an empty log, which is not yet explained.

The surviving control mutants are the invalidation marks of two walkers, a
hit's pseudo-LRU update on one set and a walker's head flag after its first
read.

Sign-off and the project's own checks
=====================================

Sign-off (``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``,
``rtl``, ``crossings``, timing, layout and ``ir``) runs at both levels. The
project's own scripts cover what it does not measure: standard-cell
utilization, channel widths, pin sides and order, macro orientation, chain
lengths and domains, the SLVT share, the share of gated flops, the idle and
one-busy power ratios, SRAM enables in idle cycles, clock-tree slew, flat
timing across the hierarchy, a scan shift simulation through every chain, and
a four-state simulation in which no control output is unknown after reset. A
mutant that survives gets a better test.

Whole-die DRC
=============

Sign-off runs the flow's KLayout deck for ASAP7 on sampled windows of 10 um
only. ``make drc-full`` runs the same deck on the whole merged GDS of each
level, the slice first and then the top, and ``make drc-full-slice`` or
``make drc-full-top`` runs one level. Each writes a run copy of the deck under
``$(CHECKS)/work/drc/<level>``, in which the input and report are given as the
deck's ``in_gds`` and ``report_file`` variables, deep mode is taken out, the
thread count is set to ``THREADS`` and the die is cut into tiles of
``DRC_TILE`` (60 um) with a border of at least ``DRC_BORDER`` (5 um). A rule
that sizes or measures by 10 um or more runs in tiles of 1 mm instead. Its
tile border is that distance, so small tiles would each load most of the die
again. You can run the deck hierarchically instead with ``DRC_MODE=deep``.

In tiled mode every marker is counted on every instance. In deep mode a
marker inside a cell is counted once for the cell, so the counts of the two
modes can't be compared, but the rules that they mark can.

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
missing, when KLayout exits with an error, is killed or runs past
``DRC_TIMEOUT``, when the report is missing or older than the run, or when
the report holds a category, item or element that the check does not read.
The report gives a ``RULE`` line for each rule marked, an ``UNCHECKED`` line
for each rule left out, a ``RESULT`` line and two ``FIGURE`` lines (markers
outside and inside the stock set). ``make drc-full-bad`` runs the check on a
GDS that ``tests/cases/drc_bad.py`` draws, two M2 wires 10 nm apart, and
passes only when the check fails on it with a marker of ``M2.S.1``.

What the check does not cover:

* The SRAM macros have no layout, so nothing inside them is checked, only the
  shapes around them.
* The deck is the flow's deck for the predictive ASAP7 kit, not a foundry
  deck. Several rules are not coded in it, and its grid section is off.
* ``ACTIVE.LUP.1`` (latch-up, taps within 30 um) is left out of the
  whole-die run (``DRC_LEAVE_OUT``). It sizes each of the slice's 110,562
  device regions by 30 um and merges them, which had not finished after 15
  minutes in deep mode and 12 minutes in tiled mode when the runs were stopped.
  Only sign-off's sampled windows run it.
* Tiles clip shapes. A rule that selects shapes by bounding box or by
  interaction may mark or miss at a tile edge, and this has not been compared
  with a deep run on a whole level.

No whole-level run has finished yet. On the layouts of run exp6 every run so
far was ended, by the kernel when a shared machine ran out of memory or by
hand at the latch-up rule:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Mode, threads
     - How far it got
   * - ``ptw_slice``
     - tiled, 4
     - With the latch-up rule, the FEOL rules up to it took about 9 minutes
       and the rule itself over 12. Without it, four runs were ended for lack
       of memory after 37 s, 74 s, 165 s and 1,044 s at under 3 GB. The
       longest reached the LIG and LISD rules, under half of the deck.
   * - ``ptw_slice``
     - deep, 4
     - The latch-up rule ran for 15 minutes at up to 7 GB.
   * - ``chitral_ptw``
     - deep, 2
     - Ended for lack of memory after 699 s at 8.8 GB, in the FEOL rules.

The flat tiled run holds far less memory than the deep one (under 3 GB on the
slice against 7 GB), but it does the six slices of the top six times over.

Murphi models
=============

Two models, run by ``make model`` outside CI, check the protocol at the
smallest size at which requests collide: two keys that share one bucket and
one TLB set, two walkers and one waiting slot each, a two-entry miss buffer
and a short completion queue.

The message model describes requests, walk-cache lookups and fills, table
reads and their returns, TLB fills, invalidations and completions as messages
between the slice's units, the spine and memory. A message that its receiver's
state doesn't expect is an error. It checks that no two walks hold one key,
that each request gets one completion and no more, that no request accepted after
an invalidation is reported done receives a translation or a bucket head read
before it, that no configuration change meets a busy walker, and that the
system can't deadlock.

The pipeline model follows the lookup pipeline and the walker pool cycle by
cycle, with the TLB, the walk cache, the walkers, the miss buffer and the
completion queue as tables, and only the stalls and bypasses that the
Specification states (fill forwarding, the miss check's view of the walker
allocated one slot ahead, the reserved slots and the walker reservation). It
checks that a set never holds one key twice, that no hit is lost to a fill in
flight, that no completion or buffered miss waits without bound, and that the
miss buffer never overflows.

Each counterexample that a model finds becomes a directed case in
``+test=review``, and what the models leave out is listed with their results.
