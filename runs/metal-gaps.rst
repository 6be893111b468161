=====================================
Metal gaps at a slice's outline edge
=====================================

Release 1.3's top GDS breaks ``M3.S.1`` at one place: an M3 wire of the top
ends 14 nm below an M3 pad of a top-row slice at (41.769, 164.136) um, where
the kit's smallest M3 spacing is 18 nm. Sign-off's DRC passed on it, since
the flow's deck drops every ``M3.S.1`` marker that touches an edge of 36 nm or
less, and the wire's end is 18 nm wide.

Cause
=====

The slice draws its edge-row rails and the via stacks that join them to its
grid up to 23 nm beyond its outline, on its north and south edges. The top's
router sees the slice through its abstract, whose obstructions stopped at the
outline, so it ended the wire 31 nm from the outline and 14 nm from the
pad. The shapes beyond the slice's outline, from its GDS:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - Beyond the outline
     - Shapes
   * - M1, M2
     - 9 nm
     - the edge rows' rails, over the whole width on the north edge
   * - M3
     - 17 nm
     - the 90 x 34 nm pads of the grid's via stacks, 55 of them
   * - M4, M5
     - 12 nm, 23 nm
     - the same stacks
   * - V1 to V4
     - 9 to 12 nm
     - the rails' and the stacks' cuts

Fix
===

``flow/abstract_obs.py`` now reads the slice GDS and adds each shape beyond
the outline to the abstract's obstructions of its layer, rounded outward to
the LEF's 1 nm grid, with the cuts along an edge merged (345 rectangles on
nine layers). The top's stages after the floorplan now also hash the slice's
views, because the floorplan's DEF does not change with the obstructions.
The slice's layout is unchanged; the top was placed and routed again by the
whole flow (commit 10e1382, views and picture in commit 2c2675e).

The new check ``drc-gaps`` measures each metal's smallest spacing at every
edge over the whole GDS of each level (see the verification document):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - ``ptw_slice``
     - ``chitral_ptw``
   * - Release 1.3 (its layout, rebuilt by ``make all`` at 8d86900)
     - 0
     - 1 (M3, 14 nm, at 41.769, 164.136)
   * - Commit 2c2675e
     - 0
     - 0

::

    drc-gaps: chitral_ptw M3.min18 0
    drc-gaps: chitral_ptw M9.min40 0
    drc-gaps: 0 gaps under their rule, 446 s

Sign-off's DRC with ``--only drc --seed 7`` on the new top GDS, one of whose
windows covers that place, passed in 3,782 s (319 of 1,595 windows; 649,070
markers of 14 stock rules, not judged). The deck does not mark a gap at an
edge of 36 nm or less, so this pass says nothing of such gaps; ``drc-gaps``
does. It was not run on release 1.3's GDS.

Sign-off
========

``make signoff`` from a clean clone of 2c2675e, as one command, with
``build/`` linked to an empty folder (``THREADS=4``, ``SIGNOFF_JOBS=8``),
12,520 s. Its ``make all`` built the same DEFs, netlists, slice abstract and
bump feed points as the development build, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Verdict
     - Figures
   * - ``ptw_slice``, whole run
     - SIGNOFF PASS
     - 3,656 s; the layout and figures of release 1.3 (setup +23.2 ps,
       hold +5.9 ps, mutants 26 of 30 and 15 of 20)
   * - ``chitral_ptw``, whole run
     - SIGNOFF PASS
     - 4,054 s; setup +47.6 ps (release 1.3: +18.2), hold +13.0 ps
       (+15.0), drop 1.116% at 376.5 mW, mutants 28 of 30 and 17 of 20,
       clock skew 21.0 ps (19.2), cell area 2,908.5 um2 (2,875.5)
   * - own checks
     - all passed
     - about 4,150 s; ``drc-gaps`` 0 at both levels (466 s), flat timing
       +19.9 and +8.1 ps, idle 6.0%, one busy 21.8%, SLVT 7.6% and 10.2%

::

    SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS chitral_ptw: 30 passed; not applicable: frozen, antenna, faults, record
    drc-gaps: 0 gaps under their rule, 465 s
    signoff: every run and check passed or is pending

``.ci/run`` from a clean clone of 8c83778, with an empty HOME, passed in
1,470 s with ``drc-gaps`` and ``drc-gaps-bad`` among its checks. ``make
release`` was not run on this layout.

Still open
==========

``drc-tips``, the design rule manual's M1 to M3 spacing by edge length, fails
at both levels on ``M3.S.2`` (25 nm where one edge is 36 nm or less): 2,894
markers in the slice and 18,344 in the top, 17,364 of them the six slices'.
The places listed are 21 nm gaps between the 34 nm end of a grid via pad and
a router wire on the next track. The router's technology LEF has no
end-of-line rule for M3, and the flow's ``gcd`` example breaks the same rule
(8 markers). It is not fixed.
