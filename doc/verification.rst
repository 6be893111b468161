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
       are offered and no walk is in flight. Measures all figures and gives
       the activity for power. Covers R3 and S2.
   * - ``+test=resets``
     - Each reset alone at its minimum length, in mid-traffic, at every cycle
       of a command's crossing between the clocks, both resets together, and
       an access in the first cycle after each reset ends. Starts from a
       random state of every flop. Covers R6, R7 and S3.
   * - ``+test=review``
     - Directed cases of the design review: R1, R2, R5, M1, M2 and S5.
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
