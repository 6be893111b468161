=================
Release 1.1 Notes
=================

Release 1.1 of Chitral-PTW is a functional ECO on the routed layouts of
release 1.0 (commit 4d3a9da). It removes the two deviations of release 1.0:

* The walk cache keeps the way used last in each of its 128 sets, and a fill
  into a set whose ways both hold valid heads replaces the way not used last
  in that set (Specification, section Walk cache).
* The spine sets the applied flag of ``STATUS`` when it first sees every
  ``cfg_idle`` low, and clears the configuration busy flag one ``clk`` edge
  later, so that a ``STATUS`` read that shows busy clear also shows applied
  set (Specification, section Configuration update).

Targets, limits and release 1.0's figures are unchanged. The repository holds
no tag, so a release is named by its commit.

What changed
============

* RTL: ``ptw_walk_cache``, ``ptw_config`` and ``ptw_slice`` (the walk cache's
  ``scan_en``). Release 1.0's RTL is kept as ``rtl/release-1.0.diff``.
* Testbench: the ``victim`` and ``applied`` parts, which failed on release
  1.0's RTL, run in both levels' lists; the overlap part starts from empty
  sets, so that it catches top mutant 2 after ``+test=invalidate``.
* Own check ``check-status-sync`` reads the two flags across the register
  clock's synchronizer at 300 phases.
* Flow: ``make base`` builds release 1.0's layouts, and ``make eco-slice`` and
  ``make eco-top`` patch them (``runs/eco-1.1.rst``). The slice's pins,
  outline and LEF are release 1.0's; its timing views are rewritten and the
  top reads them.

Sign-off
========

Release 1.1's design is that of commit 69a8d01. From a clean clone of it,
with ``build/`` linked to an empty folder, ``make all`` (1,795 s) and then
``make signoff`` gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Run
   * - ``ptw_slice``
     - SIGNOFF PASS
     - whole run with ``--record``, 5,534 s; setup +16.8 ps, hold +6.8 ps,
       ``frozen`` 590 cells added, 6 removed, 0 resized or moved, 1,402 nets
       rerouted
   * - ``chitral_ptw``
     - SIGNOFF PASS
     - whole run with ``--record``, 5,110 s; setup +36.6 ps, hold +10.1 ps,
       ``frozen`` 6 cells added, 1 removed, 0 resized or moved, 27 nets
       rerouted

``runs/signoff-1.1.rst`` holds the excerpts. ``make release`` ran in the same
clone after the top's whole run: the slice passed the release bars (SIGNOFF
PASS, 5,867 s). The top's first release run was ended by the kernel for lack of
memory; run again alone, it passed the release bars as well (SIGNOFF PASS).
The project's whole-die DRC finished both levels and found rules outside its
stock set, which are listed in the verification document and not fixed.
