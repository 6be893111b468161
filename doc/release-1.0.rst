=====================
Release 1.0 Notes
=====================

Release 1.0 of Chitral-PTW is commit 4d3a9da. The repository holds no tag for
it, so the release is named by that commit.
It holds the RTL frozen at commit cc559bc, the testbench, the constraints of
both modes, the flow that builds both levels to GDS, the committed slice
abstract and the hand-off targets. Later commits add only the records of the
runs made on it and the documents that cite them.

Sign-off
========

A clean clone of commit 4d3a9da ran ``make all`` and then ``make signoff``
as one command, and then ``make release`` in the same checkout, on the same
layouts.

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Level
     - ``make signoff``
     - ``--release``
     - Notes
   * - ``ptw_slice``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks passed, record among them; frozen, antenna, levels and faults not applicable), 3,582 s
     - setup +19.2 ps at SS, hold +7.1 ps at FF, drop 0.456%, mutants 26 of
       30 and 16 of 20
   * - ``chitral_ptw``
     - SIGNOFF PASS
     - SIGNOFF PASS (31 checks passed, record among them; frozen, antenna and faults not applicable), 3,446 s
     - setup +36.7 ps at SS, hold +10.1 ps at FF, drop 1.11%, mutants 27 of
       30 and 18 of 20

The verdict lines of the release runs:

.. code-block:: text

   SIGNOFF PASS ptw_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS chitral_ptw: 31 passed; not applicable: frozen, antenna, faults

Flat timing across the hierarchy, in the same ``make signoff``, gives +13.4 ps
of setup at SS and +7.0 ps of hold at FF. The records are in ``runs/signoff-final.rst`` and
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

Known deviations
================

The RTL is frozen for this release, so these stay as they are in it. Release
1.1 removes both (see the Release 1.1 Notes):

* The walk cache chooses its victim with one toggle for the whole cache,
  where the Specification, section Walk cache, asks for the way not used last
  in each set. This was read from the RTL and is not tested, because a test
  would fail on the RTL as it stands.
* The applied flag of ``STATUS`` rises about 250 ``clk`` cycles before the
  configuration busy flag falls, where the Specification, section
  Configuration update, sets it in the last step. Seen in the test-mode run;
  no run checks it.

Known gaps
==========

* Three mutants of the top's whole draw and two of its control draw survive
  (the verification document gives each with its reason). None is proved
  equivalent, because the prover ran out of memory.
* The whole-die DRC of the project has not finished a level; sign-off's DRC
  samples windows (47 of the slice's 234, 319 of the top's 1,595).
