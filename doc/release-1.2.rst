=================
Release 1.2 Notes
=================

Release 1.2 of Chitral-PTW mends two defects of the slice that break rules of
the Specification, and is laid out by a new run of the flow on the outline of
release 1.1.

* A removal through ``INV_COMMAND`` (kind 3) now makes the walk of its key
  stale when that walk is in flight at the apply edge, so the walk fills
  nothing and a request accepted after the apply edge neither hits the removed
  entry nor merges onto the walk (Specification, section Invalidation).
* When the oldest queued completion has waited 16 cycles, the slice makes a
  slot for it at once, also when it was queued behind another completion, so
  every completion of a walk that ends alone reaches the pins within 40
  cycles of its last beat under full hit traffic (Specification, section
  Completion queue).

Targets and limits are unchanged. The repository holds no tag, so a release
is named by its commit.

What changed
============

* RTL: ``ptw_invalidate`` (the apply marker carries the invalidation's own
  page) and ``ptw_completion`` (each entry ages from its push).
* Testbench: a directed removal through ``INV_COMMAND`` while the key's walk
  reads its entry, and a walk with three requests under full hit traffic, in
  both levels' run lists. Both failed on release 1.1's RTL. Hit latency and
  chain-read gap are dated at the edges that sample the handshakes, and the
  reset sweeps compare each swept counter read and ``CONFIG_APPLY`` with what
  the Specification allows. A stale walk's completion is sent through every
  entry of the completion queue across an invalidation, and chain-read gaps
  after an AR stall are judged by the Specification's rule in both
  simulators.
* Flow: both levels are built by the whole flow, with the slice held to
  release 1.1's outline, so the top's die, floorplan and bump map are
  unchanged. Release 1.1's ECO rules are kept in ``flow/eco-1.1.mk`` and run
  at commit 69a8d01.
* Documents: the reset limits and eleven gaps of the Specification, the
  Interface and the Integration Notes.

Sign-off
========

Release 1.2 is commit b17b68c. Its RTL and layout are those of commit
b812a8b, which differs only in the testbench. Both were signed off from clean
clones, with ``build/`` linked to an empty folder:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Verdict
     - Figures
   * - ``make signoff`` on b812a8b, ``ptw_slice``
     - SIGNOFF PASS
     - 3,561 s; setup +8.8 ps, hold +9.0 ps, mutants 26 of 30 and 15 of 20,
       coverage 99.6% and 99.4%, drop 0.438%
   * - ``make signoff`` on b812a8b, ``chitral_ptw``
     - SIGNOFF PASS
     - 2,492 s; setup +39.9 ps, hold +16.6 ps, mutants 27 of 30 and 17 of
       20, drop 1.111% at 374.5 mW
   * - ``make signoff`` on b812a8b, own checks
     - all passed
     - 2,967 s; flat timing +33.1 and +9.2 ps, idle power 5.3%, one busy
       21.2%, scan 60 of 60 chains
   * - ``make release`` on b17b68c, ``ptw_slice``
     - SIGNOFF PASS
     - 3,060 s; record 22 of 22, mutants 27 of 30 and 15 of 20
   * - ``make release`` on b17b68c, ``chitral_ptw``
     - SIGNOFF PASS
     - 2,389 s; record 23 of 23, mutants 27 of 30 and 17 of 20

``runs/release-1.2.rst`` holds every run of the release, the failed ones
among them.
