===========================================
Sign-off of release 1.1 from a clean clone
===========================================

Commit 69a8d01 was cloned into an empty folder, its ``build/`` linked to an
empty folder under ``/var/cache``, and ``make all`` and then ``make signoff``
were run, with the flow at ``THREADS=4`` and the sign-off command at
``SIGNOFF_JOBS=8``. ``make all`` built release 1.0's layouts of both levels
from the 1.0 RTL and then the ECO of release 1.1 on them. Its final DEF and
netlist and its ECO DEF of both levels equal, byte for byte, those of the
build in which the ECO was made (the layouts of commit 9b395d0). ``make
signoff`` ran the slice's whole sign-off, then the top's, each with
``--record``, then the project's own checks. The records that both runs wrote
are the ``runs/signoff.csv`` committed with this record. The project's
whole-die DRC ran beside these runs in the development build on the same
GDS; it gives way to sign-off when memory runs short.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Wall time
     - Result
   * - ``make all`` (release 1.0's layouts, then the ECO, to GDS)
     - 1,795 s
     - exit 0
   * - ``ptw_slice`` whole sign-off
     - 5,534 s
     - SIGNOFF PASS
   * - ``chitral_ptw`` whole sign-off
     - 5,110 s
     - SIGNOFF PASS
   * - own checks
     - about 6,000 s (the rest of ``make signoff``, which first checks that ``make all`` is up to date)
     - all passed: check-vt, check-gating, scan-shift, xcheck, check-sram-idle, check-status-sync, check-power (4,545 s of it, beside the release run), flat-timing, clock-slew, check-results and both floorplan checks
   * - ``make signoff`` in all
     - 16,687 s
     - exit 0, "every run and check passed or is pending"

Slice
=====

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  slack        36 of 36 items passed, 699 s
   PASS  bench        14 of 14 items passed, 1754 s
   PASS  coverage     3 of 3 items passed, 3533 s
   PASS  clocks       10 of 10 items passed, 4192 s
   PASS  drc          3 of 3 items passed, 4962 s
         note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  power        3 of 3 items passed, 5074 s
   PASS  gatesim      22 of 22 items passed, 5242 s
   PASS  ir           2 of 2 items passed, 5396 s
   PASS  mutants      2 of 2 items passed, 5487 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptw_slice: 30 passed; not applicable: antenna, levels, faults, record

Setup slack is +16.8 ps at SS and hold +6.8 ps at FF (release 1.0: +19.2
and +7.1). ``frozen`` against release 1.0's routed DEF: ports, pins, pin
order, outline and placement unchanged, 590 cells added, 6 removed (the six
that ``frozen.except`` lists), 0 resized, 0 moved and 1,402 nets rerouted.
``equiv`` proved the patched netlist equal to the resynthesized 1.1 netlist
(6 of 6). The static drop is 0.456% (3.19 mV) on VDD and 0.449% on VSS
against 0.6%, at the run's 61.55 mW (an estimate, with the SRAMs at the
specification's figures). Clock slew is 38.4 ps at TT against 60, and the
port registers' clock is within 16.8 ps of their mean at SS against 45.5.
Mutants: 26 of 30 caught (86.7%) and 16 of 20 in the control set (80%), with
one further mutant of each draw proved equivalent. Coverage is 99.6% of lines
and 99.4% of branches.

Top
===

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 200 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  bench        16 of 16 items passed, 802 s
   PASS  power        4 of 4 items passed, 1035 s
         note: each ptw_slice counts with the 61.55 mW of its own run
   PASS  ir           2 of 2 items passed, 1998 s
   PASS  mutants      2 of 2 items passed, 3436 s
   PASS  drc          3 of 3 items passed, 5099 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chitral_ptw: 31 passed; not applicable: antenna, faults, record

Setup slack is +36.6 ps at SS (on ``rp5_req_valid`` into slice 5) and hold
+10.1 ps at FF (release 1.0: +36.7 and +10.1), with 680.7 ps of clock latency
at SS, 32.8 ps of skew (release 1.0: 22.5 ps) and 11.9 ps of port-register
skew. ``frozen``: 6 cells added, 1 removed, 0 resized, 0 moved, 27 nets
rerouted. The static drop is 1.115% (7.81 mV) on VDD at slice 4 and 1.102%
on VSS at slice 1, against 1.8%, at 376.1 mW of which 369.3 mW is the six
slices at their own run's power (an estimate). Coverage is 100% of lines and
99.5% of branches. Mutants: 28 of 30 caught (93.3%) and 18 of 20 in the
control set (90%).

Timing against release 1.0
==========================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack
     - 1.0
     - 1.1
     - Change
   * - slice setup, SS (slice run)
     - +19.2 ps
     - +16.8 ps
     - -2.4 ps
   * - slice hold, FF (slice run)
     - +7.1 ps
     - +6.8 ps
     - -0.3 ps
   * - top setup, SS (top run)
     - +36.7 ps
     - +36.6 ps
     - -0.1 ps
   * - top hold, FF (top run)
     - +10.1 ps
     - +10.1 ps
     - 0
   * - flat setup, SS (own check ``flat-timing``)
     - +13.4 ps
     - +7.7 ps
     - -5.7 ps
   * - flat hold, FF (own check ``flat-timing``)
     - +7.0 ps
     - +6.9 ps
     - -0.1 ps

The flat figures of 1.1 are from ``flat-timing`` in this ``make signoff``.
The one loss of more than 5 ps, flat setup,
is the new victim-bit path of the patch, given in ``runs/eco-1.1.rst``.

Own checks
==========

``check-power``: idle 5.6% and one slice busy 21.5% of full load (limits 15%
and 30%; estimates, standard cells of the whole block, SRAMs at the
specification's figures). ``flat-timing``: setup +7.7 ps at SS, hold +6.9 ps
at FF, shift met. ``clock-slew``: 82.4 ps worst against the Liberty limit of
320 ps. ``scan-shift``: 60 of 60 chains. ``check-vt``: 5.1% and 13.1% SLVT.
``check-gating``: 100% and 96.6% of flops gated.

Release runs
============

``make release`` ran in the same clone on the same commit, once the top's
whole run of ``make signoff`` had ended (beside the own checks). The slice
passed the release bars in 5,867 s, with ``record`` passing against
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ptw_slice: 31 passed; not applicable: antenna, levels, faults

The top's release run passed every check it reached (22, ``coverage`` the
last, at 1,014 s) until the kernel ended the sign-off command at 1,159 s for
lack of memory, while its mutants' prover shared the machine with a ``make
power`` run in the development build::

   PASS  coverage     3 of 3 items passed, 1014 s
   /bin/bash: line 2:  8704 Killed                  signoff run -j 8 signoff/chitral_ptw.toml --release --out build/signoff/chitral_ptw.release
   release: chitral_ptw took 1159 s

The ``make power`` run was stopped and the top's release run was started
again in the same clone, with the same command line. It shared the machine
with the flow, equivalence and scan checks of ``make ci`` in another clean
clone, and no other sign-off run. It passed the release bars in 4,621 s, with ``record`` passing against
``runs/signoff.csv``::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chitral_ptw: 32 passed; not applicable: antenna, faults
