===========================================
Sign-off of release 1.0 from a clean clone
===========================================

Commit 4d3a9da was cloned into an empty folder, its ``build/`` linked to an
empty folder under ``/var/cache``, and ``make all`` and then ``make signoff``
were run as one background command, with the flow at ``THREADS=4`` and the
sign-off command at ``SIGNOFF_JOBS=8``. ``make signoff`` ran the slice's whole
sign-off, then the top's, each with ``--record``, then the project's own
checks. The records that both runs wrote to ``runs/signoff.csv`` equal the
committed file byte for byte, and the rebuilt slice abstract equals the one
under ``views/ptw_slice/``, so the layouts are those of the earlier runs. The
release runs (``make release``) then ran in the same checkout, on the same
layouts and the same commit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Wall time
     - Result
   * - ``make all`` (both levels to GDS)
     - 1,059 s
     - exit 0
   * - ``ptw_slice`` whole sign-off
     - 4,238 s
     - SIGNOFF PASS
   * - ``chitral_ptw`` whole sign-off
     - 3,766 s
     - SIGNOFF PASS
   * - own checks
     - 4,484 s
     - all passed: check-vt, check-gating, scan-shift, xcheck, check-sram-idle, check-power, flat-timing, clock-slew, check-results and both floorplan checks (check-power took 3,379 s of it, beside the release run)

The whole-die DRC of the project (``make drc-full``) ran beside these and was
ended by the kernel each time sign-off's equivalence prover filled the
memory; see the README.

Slice
=====

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 352 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  bench        14 of 14 items passed, 1863 s
   PASS  coverage     3 of 3 items passed, 2257 s
   PASS  drc          3 of 3 items passed, 3458 s
         note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  power        3 of 3 items passed, 3949 s
   PASS  gatesim      22 of 22 items passed, 3950 s
   PASS  mutants      2 of 2 items passed, 4128 s
   PASS  ir           2 of 2 items passed, 4196 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack is +19.2 ps at SS and hold +7.1 ps at FF. The static drop is
0.456% (3.19 mV) on VDD and 0.449% on VSS against 0.6%, at the run's 61.5 mW
(an estimate, with the SRAMs at the specification's figures). Mutants: 26 of
30 caught (86.7%) and 16 of 20 in the control set (80%). Coverage is 99.6% of
lines and 99.3% of branches. The run took longer than the slice's earlier
whole run (about 2,700 s), because the whole-die DRC and a mutants check of
the top shared the machine with it.

Top
===

.. code-block:: text

   PASS  slack        36 of 36 items passed, 298 s
   PASS  bench        16 of 16 items passed, 848 s
   PASS  coverage     3 of 3 items passed, 904 s
   PASS  lvs          7 of 7 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 3392 s
   PASS  drc          3 of 3 items passed, 3758 s
         note: the deck ran on 319 of the die's 1595 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chitral_ptw: 30 passed; not applicable: frozen, antenna, faults, record

Setup slack is +36.7 ps at SS and hold +10.1 ps at FF, with 680.7 ps of clock
latency, 22.5 ps of skew and 11.9 ps of port-register skew. The static drop
is 1.11% (7.79 mV) on VDD at slice 4 and 1.10% on VSS at slice 1, against
1.8%, at 375.5 mW of which 368.8 mW is the six slices at their own run's power
(an estimate). Coverage is 100% of lines and 99.5% of branches. Mutants: 27
of 30 caught (90%) and 18 of 20 in the control set (90%). The prover that
tries survivors for equivalence was ended by the kernel for lack of memory,
so no survivor is proved equivalent; the survivors and their reasons are in
the verification document.

Release runs
============

``make release`` ran in the same checkout on the same commit, once the top's
whole run of ``make signoff`` had ended. Both levels passed the release bars,
with ``record`` passing against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ptw_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS chitral_ptw: 31 passed; not applicable: frozen, antenna, faults

The slice's run took 3,582 s and the top's 3,446 s.
