=================
Release 1.3 Notes
=================

Release 1.3 of Chitral-PTW mends one defect of the slice that breaks a rule of
the Specification, and is laid out by a new run of the flow on the outline of
release 1.2, so the die, the floorplan and the bump map are unchanged.

* Every queued completion that has waited 16 cycles now gets a slot of its
  own: the slice asks for the next forced slot while the slots already made
  are still on their way through the lookup pipeline. A walk that ends with a
  translation fault, and so brings no fill slot, holds up to three requests,
  and under a hit in every cycle all three completions now reach the pins
  within 40 cycles of the R beat that ended the walk (Specification, section
  Completion queue).

Targets and limits are unchanged. The repository holds no tag, so a release
is named by its commit.

What changed
============

* RTL: ``ptw_completion`` counts the forced slots in flight over the six
  cycles that a forced slot takes to reach the completion register, and asks
  for another whenever the entry after those already served has waited its
  limit.
* Testbench: ``+test=review`` ends with a walk that faults and holds three
  requests under a hit in every cycle, in both levels' run lists. It failed on
  release 1.2's RTL. The completion-queue walks also check their own stimulus.
* Flow: after the routed repair, each level takes out the hold buffers on
  paths with less than 25 ps of setup slack that each corner, timed alone,
  does not need (see the Floorplan and Clocking document, section Port
  budgets of the slice). The slice grid has an M5 strap pair 0.5 um inside
  each of three TLB-channel row ends that the strap pitch left more than 2.5
  um from a strap (section Power grid and IR drop). The slice's outline and
  the die are release 1.2's. Release 1.1's ECO rules are kept in
  ``flow/eco-1.1.mk`` and run at commit 69a8d01.

Sign-off
========

Release 1.3 is commit a2cda4c. Its RTL is that of commit 18c17fa, its
testbench that of ae4c2e9 and its layout that of 4ca572e, with the committed
views and pictures of that layout; the commits after it up to 8d86900 change
only documents and the record ``runs/signoff.csv``, and the top's layout
changes after that (see Known issues). ``make signoff`` ran as one
command from a clean clone of a2cda4c, with ``build/`` linked to an empty
folder, and ``make release`` in the same clone:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Verdict
     - Figures
   * - ``make signoff``, ``ptw_slice``
     - SIGNOFF PASS
     - 3,077 s; setup +23.2 ps, hold +5.9 ps, mutants 26 of 30 and 15 of 20,
       coverage 99.8% and 99.6%, drop 0.322%
   * - ``make signoff``, ``chitral_ptw``
     - SIGNOFF PASS
     - 3,032 s; setup +18.2 ps, hold +15.0 ps, mutants 28 of 30 and 17 of
       20, drop 1.116% at 376.3 mW
   * - ``make signoff``, own checks
     - all passed
     - about 2,960 s; flat timing +5.9 and +8.1 ps, idle power 6.0%, one
       busy 21.8%, scan 60 of 60 chains
   * - ``make release``, ``ptw_slice``
     - SIGNOFF PASS
     - 2,957 s; record 22 of 22, mutants 26 of 30 and 15 of 20
   * - ``make release``, ``chitral_ptw``
     - SIGNOFF PASS
     - 2,011 s; record 23 of 23, mutants 28 of 30 and 17 of 20

``runs/release-1.3.rst`` holds every run of the release, the failed ones
among them.

Known issues
============

The top's GDS breaks the kit's smallest M3 spacing at one place: an M3 wire of
the top ends 14 nm below the M3 pad of a top-row slice's grid via stack, at
(41.769, 164.136) um, where 18 nm is the least. Sign-off's DRC does not mark
it, because the flow's deck drops every ``M3.S.1`` marker that touches an
edge of 36 nm or less. The slice abstract of this release does not cover the
shapes that the slice draws beyond its outline. Commit 2c2675e routes the top
on an abstract that does, and ``make drc-gaps`` finds no such gap in that
layout (``runs/metal-gaps.rst``). No release holds that layout yet.

The design rule manual's M3 tip-to-side rule (``M3.S.2``, 25 nm) is broken at
2,894 places in the slice and 18,384 in the top, where the end of a grid via
pad on M3 faces a router wire on the next track. These counts come from a
KLayout script that applies the same edge-length rule as ``make drc-tips``,
run on this release's GDS before that target was written.
