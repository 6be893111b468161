=============================================
Release 1.2: two slice mends and a new layout
=============================================

Two rules of the Specification were broken by the slice RTL of release 1.1.
Both were mended in the RTL (commit 4460eda), the testbench gained a test for
each that fails on release 1.1's RTL (commit d9bb2df), and both levels were
laid out again by the whole flow (commit 9736244).

Stale marking of a kind-3 invalidation
======================================

The apply marker that an invalidation sends down the lookup pipeline took
its set from the sweep's set counter, which is loaded only at the apply edge.
The marker therefore carried the set of the previous invalidation, or the
power-up value, with the invalidation's page[51:8]. The walker pool marks a
walk stale on a kind-3 apply when the walker's whole page equals the
marker's, so it missed the walk of the invalidated key unless the two sets
happened to agree. That walk then filled the removed translation, requests
accepted after the apply edge merged onto it, and later requests hit its
fill. The marker now carries the invalidation's own page[7:0]. No other unit
reads the marker's set.

The new part of ``+test=invalidate`` unlinks a key that is alone at its
bucket head and invalidates its page while every slice's walk of it waits for
the entry beat, in sets 60 and 90. On the RTL of 6028ebc:

.. code-block:: text

   port 2 tag 178 key 0f70:d41f9b1dd963c ... status 0 page 785f5b127d, expected v18:status 1

at cycle 15455 (a request after the apply edge, merged onto the walk), then
hits on the fill from cycle 15557 on all six ports, and the same in set 90
from cycle 15752. It passes with the mend.

Completion-queue wait
=====================

The completion queue counted the age of its head from the cycle in which the
entry became the head, and cleared it at every pop, so each completion waited
16 more cycles behind the one ahead of it. Each entry now ages from its push,
held at the limit of 16, and the head's age asks for a slot. A guard of 15
cycles after a forced slot keeps one request for the same head in flight, as
the old counter did. The queue age was the only timer of this kind.

The new walks of ``+test=review`` run at a read latency of 8 cycles with a hit
on one of 30 resident keys offered behind them in every cycle, and R2 is now
held to the 40-cycle bound (its own limit had been 72):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Walk
     - 1.1 RTL (6028ebc), cycles after the last beat
     - Mended RTL (4460eda)
   * - found key, three requests
     - 12, 34, 56 (fails, cycle 5182)
     - 12, 31, 38
   * - faulting key, two requests
     - 28, 50 (fails, cycle 5592)
     - 28, 35
   * - R2, two merged requests, 40-cycle reads
     - 12, 34, 56 (fails, cycle 4770)
     - 12, 31, 38

Both tests failed in the sign-off simulator at both levels and in the
four-state simulator on the 1.1 RTL, and pass on the mended RTL in both.

Bounds and reset sweeps of the testbench
========================================

The hit-latency and chain-read monitors had dated a completion and a new AR at
the edge that loaded their registers, one edge before the edge that samples
them, so both figures read 5 where the Specification's count gives 6. Dated
at the sampling edges, the workload run measures 6 and 6 at both levels
(limits 8 and 7).

The core-reset sweeps now judge each result by its acknowledge time. In
``+test=resets +seed=2``, of 47 counter reads 14 were acknowledged before
``rst_n`` fell, 16 within four ``reg_clk`` cycles after it (15 with the count
from before the reset, 1 with 0) and 17 later (all 0). Of 25 configuration
updates 4 were acknowledged before the reset, 9 inside the window (6 not
carried out again, 3 carried out again) and 12 later, each carried out after
the reset. The ports were ready at most 557 cycles after such a reset. With
scratch RTL copies in which a core reset left the counters' low byte or the
applied flag alone, the counter check and the ``STATUS`` check each failed:

.. code-block:: text

   ERROR cycle 8905: counter read at offset 0 acknowledged 5.95 reg_clk cycles after rst_n fell returned 255, 255 before the reset
   ERROR cycle 58779: configuration update at offset 304 acknowledged -0.43 reg_clk cycles after rst_n fell: STATUS 00000008

Layout
======

The ECO stage of release 1.1 was tried first on the mended RTL, from the same
base: the patch from release 1.0's netlist to the new one had 440 changed
compare points, 215 registers added, 6 removed and 1,648 new cells (the 1.1
patch and the mends together), against 577 cells for release 1.1's patch,
whose weak gates had already cost 5.7 ps of flat setup. It was not routed.
The whole flow was run instead.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow run (``THREADS=4``)
     - Slice setup
     - Slice hold
     - Top setup
     - Top hold
   * - core sized from the new netlist (not kept)
     - +14.5 ps
     - +8.6 ps
     - +12.1 ps
     - +14.7 ps
   * - release 1.1's outline kept (commit 9736244)
     - +8.7 ps
     - +9.2 ps
     - +42.1 ps
     - +16.9 ps

Sized from its netlist the slice core grew by one row to 179.712 x 121.500
um, which moved the die to 542.592 x 286.200 um and every bump. The kept
outline predicts 63.0% utilization and routed at 62.1%, with no router
violation at either level. The slice LEF's pins equal release 1.1's. In the
first run the top's worst path ran from ``u_slice4/event_hit`` to the event
counters; with the kept outline it is met by 42.1 ps in the flow.

Sign-off
========

Commit fbd35d8 was cloned into an empty folder with ``build/`` linked to an
empty folder under ``/var/cache``. ``make all`` (``THREADS=4``) took about
710 s, and its final DEF and netlist of both levels equal, byte for byte,
those of the development build. ``make signoff`` was started there with
``SIGNOFF_JOBS=8`` and ``SIGNOFF_CHECKS=`` (the whole runs alone), and the
list that ``SIGNOFF_CHECKS`` holds by default ran beside it in the same clone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Wall time
     - Result
   * - own checks (``own-checks flat-checks check-results check-floorplan-slice check-floorplan-top``)
     - 3,790 s
     - all passed; ``check-power`` 2,956 s of it
   * - ``ptw_slice`` whole run with ``--record``, fbd35d8
     - 4,221 s
     - SIGNOFF FAIL on ``mutants``: 25 of 30 caught (83.3%, bar 85%), 15 of
       20 in control (75%, bar 70%); 27 checks passed
   * - ``chitral_ptw`` whole run, fbd35d8
     - stopped
     - stopped at about 600 s, because its ``levels`` check could not pass
       after the slice's run had failed

The clone's parent folder had no copy of the locked limits, so ``lock`` was
not applicable in these runs; a link to them was made for the runs below.
The slice's survivors of the full draw were:

.. code-block:: text

   survivor 2 (all): rtl/ptw_walker_pool.sv:593: bit 38 of 'cont_pick_addr | walker_addr[w]' inverted
   survivor 3 (all): rtl/ptw_completion.sv:90: 'push_pre | apply_now' inverted in 'entry_pre[i] <= push_pre | apply_now;'
   survivor 8 (all): rtl/ptw_slot_scheduler.sv:165: 'slot_op == OP_CLEAR' stuck at 0
   survivor 20 (all): rtl/ptw_walker_pool.sv:712: u_lookup.p3_walker[1] stuck at 1 in 'p3_walker == 5'(w)'
   survivor 30 (all): rtl/ptw_read_request.sv:28: u_walkers.u_first_channel.out_valid stuck at 1 in '~out_valid'

Two of them pointed at cases that no run made, and commit 10419f1 adds a
test for each (see the verification document):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Unmutated RTL
     - Mutated RTL, all six slices
   * - ``+test=invalidate``: eight walks of slice 0 held across a page
       invalidation, completions queued behind hits (survivor 3)
     - pass, acknowledged 172 cycles after the release, 0 of 30 earlier
       requests open
     - fail, acknowledged 112 cycles after the release, 5 of 30 open
       ("port 0 tag 353 accepted before the invalidation completed after
       its acknowledge")
   * - ``+test=corners``: continuations of all 32 walkers queued behind a
       held AR channel (survivor 2)
     - pass, all 384 continuations met the held ``axi_arready``
     - fail with the bit inverted at walker 31 ("port 4 tag 197 ... status 1
       page 0000000000, expected v22:status 0 page b88333184b"); the
       draw's walker index was not read, and other indices were not tried

These runs used the sign-off simulator's build command on scratch copies.
The top's mutants, run alone on fbd35d8 (``--only mutants``), caught 27 of
30 and 17 of 20 (PASS). The prover that tries survivors for differences that
no output uses was ended by the kernel for memory in that run, while the
project's DRC ran beside it; the check's note says so, and no survivor was
replaced by it.

Commit 10419f1 was then pulled into the same clone. ``make all`` found every
stage up to date (89 s), and the whole runs were started by hand, the slice
with ``-j 12`` and the top with ``-j 8``, each with ``--record``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 850 s
   PASS  coverage     3 of 3 items passed, 574 s
   PASS  drc          3 of 3 items passed, 1724 s
         note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2546 s
   PASS  gatesim      22 of 22 items passed, 2604 s
   PASS  mutants      2 of 2 items passed, 2684 s
   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ptw_slice exit 0 took 2719 s

The slice passed (2,719 s): setup +8.8 ps at SS on ``rp_req_valid`` into
the input register, hold +9.0 ps at FF, mutants 26 of 30 (86.7%) and 15 of 20
(75%), coverage 99.6% of lines and 99.4% of branches, drop 0.438% on VSS and
0.416% on VDD at 61.30 mW (an estimate), clock slew 30.3 ps at TT and
port-register skew 14.5 ps at SS. Survivor 2 is now caught; survivor 3 still
survives in this draw, although the new part of ``+test=invalidate`` fails
with it when the mutant is in all six slices, and the cause was not traced.
The top's whole run started after it. It failed ``gatesim`` in one of 24
items:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1066 s
         fail final/test=resets,seed=2,...: fails from seed3: BENCH FAIL, after:
         ERROR cycle 308 (279.972 ns): port 0 not ready 300 cycles after the core reset ended

From that random start the core took the register side's random request
level as a configuration update: ready came at cycle 538, and the first
walks then completed under random settings. The bench had released ``rst_n``
7.3 ns into power-up, before ``reg_rst_n`` had been low for its 20 ns, which
the Specification's rule for both resets low together does not allow.
Commit c0ab87c releases ``rst_n`` no earlier than that; the default start is
unchanged and the other ten runs give the same logs. That run was stopped, the
clone was brought to 3008027 (``make all`` ran no stage, 76 s), and the top's
whole run was made again:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1115 s
   PASS  mutants      2 of 2 items passed, 2682 s
   PASS  drc          3 of 3 items passed, 2776 s
         note: the deck ran on 319 of the die's 1595 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS chitral_ptw: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: chitral_ptw exit 0 took 2789 s

Setup +39.9 ps at SS (``rp3_req_tag[5]`` into slice 3) and hold +16.6 ps at
FF (release 1.1: +36.6 and +10.1). Clock latency 607.5 ps at SS, skew 19.2 ps
(32.8) and port-register skew 8.6 ps (11.9). Drop 1.111% on VDD (7.77 mV at
slice 4) and 1.097% on VSS at 374.5 mW, of which the six slices draw 367.8 mW
at their own run's power (an estimate). Coverage 100% of lines and 99.5% of
branches, mutants 27 of 30 (90%) and 17 of 20 (85%). The records of both
passing runs are in ``runs/signoff.csv``.

Own checks and whole-die DRC
============================

In the clean clone at fbd35d8 (3,790 s, all passed): ``flat-timing`` +33.1 ps
setup at SS and +9.2 ps hold at FF (release 1.1: +7.7 and +6.9), with flat
hold across the slices' boundary 12.8 ps better than the top read with the
slices' fast views; ``clock-slew`` 81.2 ps against 320; ``check-power`` idle
5.3% and one busy 21.2% of full load (estimates); ``check-vt`` 3.1% SLVT in
the slice and 13.0% at the top; ``check-gating`` 100% and 96.6%;
``scan-shift`` 60 of 60 chains; ``xcheck``, ``check-sram-idle``,
``check-status-sync``, ``check-results`` and both floorplan checks passed.
``check-power`` ran the testbench of fbd35d8, whose workload run is the same
at 10419f1.

``make drc-full-slice`` on the development build's slice GDS, which is the
clean clone's layout: 21 parts, 11,184 s of part time, no latch-up marker,
11,300 markers outside the stock set (``M4.S.5`` 6,812, ``V0.S.1`` 2,010,
``M5.S.5`` 1,942, ``LIG.LISD.S.7`` 388, ``M4.S.3`` 92, ``M4.S.4`` 56), the
same rules as release 1.1's 11,110. The top's whole-die DRC was not run.

The runs above left open: ``make release`` on either level, ``make signoff``
as one command, ``.ci/run`` as a whole, the top's whole-die DRC, and the
slice's gatesim and mutants on the bench of c0ab87c. The runs below close the
first, second and last of these.

Sign-off as one command, and the release bars
=============================================

Commit b812a8b (the RTL and layout of 4460eda and 9736244, the bench of
c0ab87c) was cloned into an empty folder with ``build/`` linked to an empty
folder under ``/var/cache``, and ``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran
there as one command, with no other sign-off run on the machine:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Wall time
     - Result
   * - ``make all`` and the bump feed points
     - 585 s
     - final DEF and netlists of both levels equal to the development build's
   * - ``ptw_slice`` whole run with ``--record``
     - 3,561 s
     - SIGNOFF PASS, 29 checks; mutants 26 of 30 and 15 of 20
   * - ``chitral_ptw`` whole run with ``--record``
     - 2,492 s
     - SIGNOFF PASS, 30 checks; mutants 27 of 30 and 17 of 20
   * - own checks (``SIGNOFF_CHECKS``)
     - 2,967 s
     - all passed; ``check-power`` 2,334 s of it

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ptw_slice took 3561 s
   SIGNOFF PASS chitral_ptw: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: chitral_ptw took 2492 s
   flat-timing: FIGURE flat-timing-setup-wns 33.1
   flat-timing: FIGURE flat-timing-hold-wns 9.2
   clock-slew: FIGURE clock-slew-worst-ps 81.2
   FIGURE check-power-idle 5.3
   FIGURE check-power-one-busy 21.2
   signoff: every run and check passed or is pending

Every figure equals that of the passing runs above (10419f1 and 3008027), and
``--record`` rewrote ``runs/signoff.csv`` with the same values. The
``check-power`` report differs from the one of fbd35d8 only in its paths. The
top's prover for equivalent survivors was ended by the kernel for memory
(a 19 GB process, with nothing else heavy on the machine), so no top survivor
was tried; the check's note says so.

The slice's survivors were the same as in the run of 10419f1: mutant 3 (the
pre-apply mark of a queued completion inverted) among them. Its mutated netlist
was read: the drawn gate feeds bit 15 of ``entry_pre`` alone, because
synthesis unrolls the loop over the 16 entries, so only a completion pushed
into entry 15 is marked wrongly, and the failure shows only when that
completion is the last one owed to an invalidation and waits longer than the
path from ``inv_done`` to ``reg_ack``. No run did that. Commit b17b68c adds a
part to ``+test=invalidate`` that puts a stale completion through each of the
16 entries behind six queued faults, under a hit every cycle. Sign-off's own
mutated netlist of that run, with mutant 3 selected, then fails:

.. code-block:: text

   ERROR cycle 18300 (16635.000 ns): round 8: port 0 tag 463 held by a walk at the apply edge completed after the acknowledge

With no mutant selected, and on the testbench of b812a8b with the mutant,
the run passes. The same commit makes the read memory judge chain-read gaps
by the Specification's rule after an AR stall, deciding by edges rather than
by the order of statements in one falling edge. Before it, the four-state
simulator failed ``+test=random`` seeds 8 and 9 of both lists (and seeds 1,
2, 7 and 10 outside them; Verilator failed seeds 2, 3 and 5 outside them).
After it, seeds 1 to 10 pass in both simulators with a longest judged gap of
6 cycles, and the check still fails on scratch RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Scratch RTL, ``+test=random +seed=8``, four-state simulator
     - Result
   * - spine arbiter serving first reads before continuations
     - fail, "chain read for ARID 1c ... taken 190 cycles after the previous
       beat (limit 7)" at cycle 874
   * - two extra registers on the R path
     - fail, 8 cycles at cycle 533
   * - one extra register on the R path
     - pass, 7 cycles, which the bound allows

Both levels' bench lists pass on b17b68c in the sign-off simulator (slice
bench and coverage, top bench, with ``--only``), and the changed runs pass in
the four-state simulator.

Commit b17b68c was cloned into a second empty folder. ``make all`` (609 s)
and the bump feed points built the final DEF, netlists, slice views and feed
points of both levels byte for byte equal to those of the first clone; the
GDS files differ only in their time stamps. ``make release THREADS=4
SIGNOFF_JOBS=8`` ran there, its slice run beside the last 45 minutes of the
first clone's own checks:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3029 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ptw_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   release: ptw_slice took 3060 s
   PASS  mutants      2 of 2 items passed, 2381 s
         note: survivors were not tried for differences that no output uses: yosys exited with -9: ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chitral_ptw: 31 passed; not applicable: frozen, antenna, faults
   release: chitral_ptw took 2389 s
   release: both levels passed the release bars

``make release`` took 5,449 s in all.

The slice's mutants were 27 of 30 (90%) and 15 of 20 (75%): mutant 3 is
caught by ``test=invalidate,seed=6``. Its other survivors are those of the
runs above (8, 20 and 30 in the whole draw; 92, 94, 96, 101 and 107 in
control). The top's release run ran alone on the machine: mutants 27 of 30
(90%) and 17 of 20 (85%), coverage 100% of lines and 99.5% of branches, with
the same survivors as its run of ``make signoff`` (0, 12 and 19 in the whole
draw; 91, 95 and 104 in control), and setup, hold, drop, power and clock
figures equal to that run's. Its prover for survivors' unused differences was
ended by the kernel for memory, as the note says; no survivor was replaced by
it. The top's twelve bench runs took 39.1 s in the run of ``make signoff``
and 36.1 s in the release run.

``.ci/run`` then ran from a third clean clone, of d746d1d (the documents of
these runs on b17b68c), with ``HOME`` set to an empty folder and no other run
on the machine::

   ci: 1983 s
   ci: every check passed

Not run: the top's whole-die DRC of release 1.2.
