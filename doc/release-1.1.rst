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

Release 1.1 is not signed off. The state of its runs is kept in the README's
release table, which names the commit and run of each verdict.
