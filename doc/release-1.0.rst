=====================
Release 1.0 Notes
=====================

Release 1.0 of Chitral-PTW is the tagged commit ``v1.0``. It holds the RTL
frozen at commit cc559bc, the testbench, the constraints of both modes, the
flow that builds both levels to GDS, the committed slice abstract and the
hand-off targets. The release is not signed off: the top's mutants are open,
and no ``--release`` run of the sign-off command was made.

Sign-off
========

The last whole runs were made on the layouts that commit 2c7eb31 builds. A
later commit mends the GDS merge, and leaves the routed layouts as they were.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Notes
   * - ``ptw_slice``
     - SIGNOFF PASS
     - setup +19.2 ps at SS, hold +7.1 ps at FF, drop 0.456%, mutants 26 of
       30 and 16 of 20
   * - ``chitral_ptw``
     - SIGNOFF FAIL
     - LVS and DRC failed on the misplaced GDS and pass on the mended one in
       runs of their own; mutants open (25 of 30 and 12 of 20); setup
       +36.7 ps at SS, hold +10.1 ps at FF, drop 1.11%

Flat timing across the hierarchy gives +13.4 ps of setup at SS and +7.0 ps of
hold at FF. The records are in ``runs/signoff-final.rst`` and
``runs/signoff.csv``.

What you get
============

``make all`` builds both levels from the committed files, and ``make handoff``
writes, for each level, the GDS, LEF, Liberty at SS, TT and FF, the netlist,
the SPEF and the SDC of each mode, with a manifest of checksums. The kit's
SRAMs have no layout, and the manifest says so. The slice abstract is
committed under ``views/ptw_slice/``. The Integration Notes give the pins,
clocks, resets, supplies, bumps and port timing, and the Power document the
power figures with their activity.

Open items
==========

* The top's mutants: 25 of 30 against 26, and 12 of 20 in the control set
  against 14 (``signoff/pending``).
* No whole run of the top after the GDS fix, and no ``--release`` run.
* The whole-die DRC of the project has not finished a level; sign-off's DRC
  samples windows.
* The walk cache's victim choice keeps one toggle for the whole cache, where
  the specification asks for one for each set. This was read from the RTL and
  not tested.
