====
Runs
====

Each row is one flow run of a level, read from its reports with
``scripts/run_row.py``. Setup and TNS are at SS in functional mode, hold is the
worse of both modes at FF, overflow is that of the last global route, DRC is
the router's count after detailed routing, and area is the standard-cell area
with its utilization of the core less macros. All timing rests on
typical-only SRAM views where a path touches an SRAM, so those paths are
estimates. The records beside this table give the cause and the fix of each
change.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - commit 3211770
     - ptw_slice
     - final
     - +21.5
     - 0
     - +12.3
     - 0
     - 0
     - 9,550 (73.2%)
   * - commit 3211770
     - chitral_ptw
     - final
     - +4.9
     - 0
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - core sized for routing (slice record)
     - ptw_slice
     - route
     - -50.5
     - -146.9
     - +42.5
     - 0
     - 0
     - 9,762 (63.4%)
   * - first gates fixed, SLVT (slice record)
     - ptw_slice
     - route
     - +6.8
     - 0
     - +1.6
     - 0
     - 0
     - 9,770 (63.7%)
   * - 580 ps root-port budget, capture gate on ready
     - ptw_slice
     - final
     - +1.7
     - 0
     - +7.3
     - 0 (48 edges over the adjusted capacity)
     - 0
     - 9,563 (62.1%)
   * - stock tree, 520 ps slice budget (top record)
     - chitral_ptw
     - route
     - -31.3
     - -2,182.5
     - +20.3
     - 0
     - 0
     - not recorded
   * - stock tree, scan pins at 10% in func
     - chitral_ptw
     - route
     - -35.5
     - -4,193.2
     - +19.9
     - 0
     - 0
     - not recorded
   * - slice branches on the trunk
     - chitral_ptw
     - route
     - -16.1
     - -573.7
     - +20.1
     - 0
     - 0
     - not recorded
   * - hold repaired only once routed (commit 3ac5302)
     - chitral_ptw
     - final
     - -2.4
     - -3.3
     - +11.4
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 2,888 (11.9%)
   * - BUFx12f slice outputs, ECO upsizing (not kept)
     - chitral_ptw
     - route, then ECO
     - -13.9, then -33.6
     - -386.6, then -362.1
     - +6.8
     - 0
     - 0
     - 2,975 (12.3%)

   * - port buffers at the register and AXI4 pins
     - chitral_ptw
     - final
     - -8.3
     - -111.2
     - +9.1
     - 0
     - 0
     - not recorded
   * - port buffers kept through repair (commit 3ed1202)
     - chitral_ptw
     - final
     - -11.8
     - -117.8
     - +11.9
     - 0 (6 edges over the adjusted capacity)
     - 0
     - 2,858 (11.8%)

   * - pins with the slice pins, routed clock balance (commit af772af)
     - chitral_ptw
     - final
     - +18.0
     - 0
     - +10.4
     - 0
     - 0
     - not recorded
   * - one link buffer beside each slice pin (commit 9b249b3)
     - chitral_ptw
     - final
     - +15.8
     - 0
     - +5.1
     - 0
     - 0
     - not recorded
   * - SLVT clock trunk (commit ac7d431)
     - chitral_ptw
     - final
     - +6.0
     - 0
     - +11.1
     - 0
     - 0
     - 2,848 (11.7%)

   * - derived slice budgets (commit f2d0b67)
     - ptw_slice
     - final
     - +10.1
     - 0
     - +7.6
     - 0 (30 edges over the adjusted capacity)
     - 0
     - 9,431 (61.2%)
   * - dense grid, LVT trunk (commit a6ac18d)
     - chitral_ptw
     - final
     - +35.0
     - 0
     - +13.4
     - 0
     - 0
     - 2,921 (12.0%)

   * - release 1.2, core sized from the netlist (not kept)
     - ptw_slice
     - final
     - +14.5
     - 0
     - +8.6
     - not recorded
     - 0
     - not recorded
   * - release 1.2, core sized from the netlist (not kept)
     - chitral_ptw
     - final
     - +12.1
     - 0
     - +14.7
     - not recorded
     - 0
     - not recorded
   * - release 1.2, release 1.1's outline kept (commit 9736244)
     - ptw_slice
     - final
     - +8.7
     - 0
     - +9.2
     - 0 (35 edges over the adjusted capacity)
     - 0
     - 9,558 (62.1%)
   * - release 1.2, release 1.1's outline kept (commit 9736244)
     - chitral_ptw
     - final
     - +42.1
     - 0
     - +16.9
     - 0
     - 0
     - 2,920 (12.0%)
   * - release 1.3, mended queue, repair as before (commit 18c17fa)
     - ptw_slice
     - final
     - +5.0
     - 0
     - +8.7
     - not recorded
     - 0
     - not recorded
   * - release 1.3, mended queue, repair as before (commit 18c17fa)
     - chitral_ptw
     - final
     - +2.0
     - 0
     - +12.0
     - not recorded
     - 0
     - not recorded
   * - release 1.3, hold buffers trimmed (commit 01c7807)
     - ptw_slice
     - final
     - +10.7
     - 0
     - +5.1
     - 0 (14 edges over the adjusted capacity)
     - 0
     - 9,557 (62.1%)
   * - release 1.3, hold buffers trimmed (commit 01c7807)
     - chitral_ptw
     - final
     - +21.7
     - 0
     - +16.6
     - 0
     - 0
     - 2,947 (12.1%)
   * - top routed on the slice abstract with its shapes beyond the outline (commit 10e1382)
     - chitral_ptw
     - final
     - +47.5
     - 0
     - +14.1
     - 0
     - 0
     - 2,964 (12.2%)

The runs of commits f2d0b67 (slice) and a6ac18d (top) are the ones that went
to the last whole sign-off (record of the last whole sign-off run); the run of
commit 3ed1202 went to the first. The run with BUFx12f slice outputs tried two fixes for the remaining misses on root-port
completions. A BUFx12f at each slice output (in place of BUFx4) moved the
slice's placement, and the top then missed on the north-row slice inputs
instead (-13.9 ps). An ECO stage that upsized every buffer on the missing
paths by two drive steps made them slower (-33.6 ps), because the first buffer
after a slice pin then loaded the slice's output more and the rest of each
chain was wire-bound. Both were dropped, and the top of commit 3ac5302 stands
with its miss listed as pending. The record on root-port links and clock balance
gives the fixes that closed those misses from commit af772af on.
