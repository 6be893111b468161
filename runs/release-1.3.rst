==================================================
Release 1.3: forced completion slots back to back
==================================================

Release 1.2's slice made its forced completion slots one at a time, which
breaks the completion bound of the Specification for a walk that ends with a
fault and holds three requests. The RTL was mended (commit 18c17fa), the
testbench gained the walk that shows it (commit ae4c2e9), and both levels were
laid out again by the whole flow, with a new step that takes out hold buffers
that the routed repair had put in for want of timing each corner alone
(commits b9cc7ec and 01c7807).

Forced slots
============

The completion queue held a second forced-slot request back after a forced
slot until the head popped or 15 cycles had passed. A forced slot lowers the
port's ready register and reaches the completion register six cycles after it
is made (the ready register, then stages 0 to 4 of the lookup pipeline), so
completions that had all waited 16 cycles got their slots seven cycles apart.
A walk that fills brings one slot from its fill and stayed within the bound;
a walk that ends with a translation fault brings none, and its third
completion did not.

The queue now counts the forced slots on their way over those six cycles, and
asks for another whenever the entry after those already served has waited its
limit. Since ages count from the push, the entries that have waited their
limit lead the queue, so one look at the entry past the slots in flight
decides.

The new last walk of ``+test=review`` requests a key whose bucket is empty on
three consecutive edges, at a read latency of 8 cycles, with a hit on one of
30 resident keys offered in every cycle. Completions are dated at the edge that
loads them and the beat at the AXI4 pins of the top, so the figures are one
cycle under those of the sampling edge:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Walk of ``+test=review``
     - 1.2 RTL (77b3a99), cycles after the last beat
     - Mended RTL (18c17fa)
   * - faulting key, three requests (new)
     - 28, 35, 42 (fails, cycle 12451)
     - 28, 29, 30
   * - faulting key, two requests
     - 28, 35
     - 28, 29
   * - found key, three requests
     - 12, 31, 38
     - 12, 31, 32
   * - R2, two merged requests, 40-cycle reads
     - 12, 31, 38
     - 12, 31, 32

.. code-block:: text

   completion queue, faulting key with 3 requests: walk completions at the pins 28 35 42 cycles after the last beat
   ERROR cycle 12451 (11318.186 ns): completion queue, faulting key with 3 requests: walk completion reached the pins 42 cycles after the last beat (limit 40)

The walk failed so on release 1.2's RTL in sign-off's bench of both levels
(``--only design,bench``) and in the four-state simulator, and passes on the
mended RTL in all three. The first version of the walk ran next to the other
queue walks, which moved the random stream of every later part of the run;
it now runs last, after the 30 hit keys are filled again, and every earlier
line of the run's log equals that of release 1.2's bench cycle for cycle. The
queue walks also check their own stimulus. Each of those checks failed on a
bad copy of the bench (20 hits instead of 400, a hit between the requests, a
fourth request). The hit latency, chain-read gap and hit-rate figures are
unchanged; the workload run's load figure moved from 969 to 968 lookups per
kcycle with the mend.

Hold buffers of the routed repair
=================================

With the mended RTL and the flow of release 1.2 (commit 18c17fa), the slice
routed at +5.0 ps of setup and the top at +2.0 ps, on ``rp4_req_valid`` into
slice 4, where the routed repair had reported +24.3 ps. The repair times the
slow and the fast corner in one session. There the port budgets, which count
from the mean clock arrival, take one reference register for both corners,
the one nearest the mean at either, and on the top that register is 22 ps
early at SS:

.. code-block:: text

   slow alone:      690.2  clock network delay (propagated) ... 2.0 slack (MET)
   slow with fast:  668.0  clock network delay (propagated) ... 24.3 slack (MET)

The same session read the hold through that input 12 ps worse at FF than the
fast corner alone (19.4 against 31.3 ps), and the repair put two hold buffers
on it (BUFx2 and BUFx4, 71 ps at SS) where one served. In the slice it had put
up to four on root-port request inputs.

The route stage now lists, at SS alone, the hold buffers on paths under 25 ps
of setup slack, and removes them at FF alone, costliest first, each only while
the hold slack through it stays above the routed hold margin without it;
timing follows each removal, and the joined nets are routed again. A first
version took each chain of buffers alone and removed from two chains on one
path: the slice then missed hold by 11.5 ps at FF, and the version that
re-times after each removal replaced it before any layout was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow run (``THREADS=4``)
     - Slice setup
     - Slice hold
     - Top setup
     - Top hold
   * - mended RTL, flow of release 1.2 (18c17fa)
     - +5.0 ps
     - +8.7 ps
     - +2.0 ps
     - +12.0 ps
   * - hold buffers trimmed (01c7807)
     - +10.7 ps
     - +5.1 ps
     - +21.7 ps
     - +16.6 ps
   * - M5 pairs at three channel row ends (4ca572e)
     - +19.9 ps
     - +3.9 ps
     - +19.5 ps
     - +15.1 ps

On 01c7807, 119 of 310 listed buffers came out of the slice. The slice's views then ask
more hold of the top on the request inputs, and the top's routed repair put
one hold buffer on ``rp4_req_valid`` (+42.3 ps of setup, +20.1 ps of hold at
FF), so the trim found none under 25 ps to take out at the top. Its worst path
is ``rp5_req_valid`` into slice 5, where one BUFx2 drives the link to the
slice pin. The slice's outline and pins are release 1.2's (its LEF
differs only in the obstructions), so the die and the bump feed points are
unchanged (``signoff/chitral_ptw.bumps.toml`` equals the one built).

Slice drop at a channel row end
===============================

A clean clone of b9cc7ec stopped in the slice's route stage: the stage still
read the violation count that b9cc7ec had moved into a procedure (mended in
01c7807). ``make signoff`` was then run from a clean clone of 01c7807, brought forward
to 3c7d5b4 once the slice's ``rebuilt`` check had shown that the committed
views were still release 1.2's (the first attempt was stopped there). Its
slice run then failed ``ir`` alone, and the top's run was stopped, since its
``levels`` check needs a passing slice run:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3438 s
           fail drop/VDD: 0.64886 % (at most 0.6), 4.54 mV at clkbuf_7_5__f__12933_ (147.636, 21.87)
   SIGNOFF FAIL ptw_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

VSS read 0.568% at the same place. Release 1.2's slice had read 0.416% and
0.438%, at about the same power (61.9 against 61.3 mW). The worst cells are
two BUFx12f clock buffers at the west end of the rows between TLB ways 2 and
3, where the rows start 1.05 um from the SRAM. The rails reach M5 only where
an M5 strap crosses them, and the 5.184 um pitch put the first strap of that
channel at x = 150.6 um, 3.6 um into the row, so the end of each row was fed
along the M1 and M2 rails from one side. Two more row ends were 3.5 and 4.4
um from their first strap. The new layout had simply put heavy cells at one
of them.

Halving the M5 pitch took the flow's own vectorless estimate of the worst
drop from 0.83% to 0.48%, but moved the slice's M5 pins 9.5 um west, and the
top's floorplan then found no room for the first column's root-port pins
("249 free tracks of M7 from 1.0 to 26.16 for 136 pins"). A strap pair 0.5
um inside each of the three row ends took the estimate to 0.51%, moved the
pins 0.53 um, and kept the die and the bump feed points. Sign-off's ``ir``
check then read 0.317% on VDD and 0.322% on VSS, at a walk-cache SRAM.

Sign-off
========

A clean clone of a2cda4c, with ``build/`` linked to an empty folder, ran
``make signoff`` (``THREADS=4``, ``SIGNOFF_JOBS=8``) as one command. Its
``make all`` built final DEFs and netlists of both levels equal, byte for
byte, to those of the development build.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: ptw_slice took 3077 s
   SIGNOFF PASS chitral_ptw: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: chitral_ptw took 3032 s
   signoff: every run and check passed or is pending

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (b812a8b)
     - Release 1.3
     - Limit
   * - slice setup / hold
     - +8.8 / +9.0 ps
     - +23.2 / +5.9 ps
     - 0 ps or more
   * - top setup / hold
     - +39.9 / +16.6 ps
     - +18.2 / +15.0 ps
     - 0 ps or more
   * - slice drop, VDD / VSS
     - 0.416% / 0.438%
     - 0.317% / 0.322%
     - 0.6%
   * - top drop, VDD / VSS
     - 1.111% / 1.097% at 374.5 mW
     - 1.116% / 1.103% at 376.3 mW
     - 1.8%
   * - slice mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
     - 85% / 70%
   * - top mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 85% / 70%
   * - coverage, slice / top
     - 99.6, 99.4% / 100, 99.5%
     - 99.8, 99.6% / 100, 99.5%
     - 90%
   * - bench run time, slice / top
     - not recorded / 39.1 s
     - 28.1 / 30.5 s
     - 40 s advised

The slice's worst setup path is now inside it (``u_lookup.p2_data`` to
``p3_parity_ok``, +23.2 ps), and its worst hold path a root-port input
(``rp_req_domain[7]`` into ``p0_domain[7]``, +5.9 ps), where the trim leaves
at least its 5 ps margin. The top's worst setup path is ``axi_arready`` into
the read arbiter's skid-register clock gate (+18.2 ps). In the slice's draw
survivor 3, the pre-apply mark of a queue entry, survives again (release
1.2's release run had caught it); the top's draw lost the survivor that read
bit 1 of the head's age, and keeps two age mutants that make a slot early.

The own checks all passed (about 2,960 s; ``check-power`` 2,404 s of it).
Flat setup is +5.9 ps at func SS, under its aim of +10 ps, on ``axi_arready``
into the read arbiter's skid-register clock gate, where the top's run with the
slices' views reads +18.2 ps; flat hold is +8.1 ps at FF. Idle power is 6.0%
and one busy slice 21.8% of full load (estimates), against 5.3% and 21.2% for
release 1.2. ``make signoff`` took 9,583 s.

``make release`` was started in the same clone once the top's run had
passed, beside the own checks, on the same layouts and the record that the
whole runs had written (committed in 8167d4d). It took 4,968 s:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ptw_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   release: ptw_slice took 2957 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chitral_ptw: 31 passed; not applicable: frozen, antenna, faults
   release: chitral_ptw took 2011 s
   release: both levels passed the release bars

Its mutants and every figure equal those of the whole runs. The CI command
(``.ci/run``) was not run by hand on release 1.3, and the whole-die DRC was
not run.
