=================
Chitral-PTW Power
=================

Chitral-PTW idles most of the time, so its budgets are set on standard-cell
power: an idle hub may draw at most 15% of full load, and one busy slice with
five idle ones at most 30% (Specification, section Modes, scan and clock
gating). The static drop is judged at 1.25 times full-load power. This
document gives these figures for the final routed netlists of both levels,
how they are made, and the activity behind each.

Every figure here is an estimate. The SRAM views are typical only, and the
SRAMs' power is the specification's figure of 5 mW for an active
``fakeram_256x128``, 2 mW for an active ``fakeram7_128x64`` and 0.1 mW for a
disabled one, not a measurement.

Figures
=======

The figures come from the ``check-power`` run of ``make signoff`` in a clean
checkout of commit a2cda4c, on release 1.3's layouts (2,404 s). That check
runs the same script as ``make power`` and writes the same report, as
``build/checks/check-power.txt``. They are at the typical corner (TT) in
``func`` mode with the 909 ps clock.

.. list-table:: Standard-cell power (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Full load
     - Idle
     - One busy
   * - spine (top without the slices)
     - 5.23
     - 2.73
     - 3.19
   * - one slice, busy
     - 19.38
     - ``-``
     - 19.32
   * - one slice, idle
     - ``-``
     - 0.76
     - 0.79
   * - whole block
     - 121.49
     - 7.30
     - 26.47
   * - share of full load
     - 100%
     - 6.0% (limit 15%)
     - 21.8% (limit 30%)

Both ratios are within their limits. In a busy slice the clock network and
the flops draw 15.9 of the 19.38 mW, and an idle slice draws 0.76 mW, of
which 0.31 mW is in its clock network.

.. list-table:: Total power with the SRAMs (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Full load
     - Idle
     - One busy
   * - standard cells
     - 121.49
     - 7.30
     - 26.47
   * - SRAMs, at their enable share
     - 119.84
     - 3.60
     - 22.92
   * - whole block
     - 241.33
     - 10.90
     - 49.38

At full load a slice's six SRAMs are enabled in 66.6% to 66.7% of the
cycles on average over the six, so they draw 19.9 to 20.0 mW against the 24
mW of all six enabled in every cycle. In the idle and one-busy runs no idle
slice enabled an SRAM.

.. list-table:: Power for the drop limits (mW)
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Power
   * - full load, SRAMs at their enable share
     - 241.33
   * - the same, times 1.25
     - 301.67
   * - full load, every SRAM enabled in every cycle
     - 265.49
   * - the same, times 1.25
     - 331.86
   * - full load, SRAMs counted as sign-off's ``power`` check counts them
     - 376.75

Sign-off's ``power`` check, on which its drop analysis rests, adds the
specification's 5 mW and 2 mW to every SRAM instance on top of the energy
that the SRAM's Liberty file gives, whatever its enables do. The last row
counts the SRAMs that way, with the Liberty energy from the same run (18.54 mW
for a busy slice's six SRAMs). It is close to the 376.3 mW that the top's
sign-off run of release 1.3 recorded, on which the drop figures
of the Integration Notes rest.

Activity
========

The activity comes from the workload run of the testbench (``+test=workload
+seed=1``), which the testbench of ``tests/power_tb.sv`` wraps. In that
testbench ``u_slice0`` and the spine run on their final netlists with the
kit's cell models, and the other five slices on their RTL, because a model
with six slice netlists is too large to build here. Every run starts from the
same random state (``+verilator+rand+reset+2 +verilator+seed+1``).

The window is the workload's full-load window, as the workload prints it
(``FIGURE load_start_ns`` and ``load_end_ns``). ``make power`` first runs the
workload once on the gate-level testbench without recording, and takes the
window that this run prints, so it follows the workload wherever its window
moves. In this run it was 5,154 to 7,881 ns, 3,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Run
     - What the ports do from the start of full load
     - Recorded window (ns)
     - Activity file
   * - full
     - the workload unchanged (``+scenario=full``)
     - 5,154 to 7,881
     - ``full.saif``
   * - idle
     - every port stops offering requests (``+scenario=idle``)
     - 5,244 to 7,881
     - ``idle.saif``
   * - one busy
     - only root port 0 keeps offering requests (``+scenario=one_busy
       +busy_port=0``)
     - 5,244 to 7,881
     - ``one_busy.saif``
   * - idle beside a busy one
     - only root port 1 keeps offering requests (``+busy_port=1``), so
       ``u_slice0`` idles beside a busy slice of its column
     - 5,244 to 7,881
     - ``one_busy_neighbour.saif``

The ports stop at the cycle in which the workload turns to full load, which
is its first generated traffic that offers misses. The idle windows open 100
cycles after the stopped ports have nothing in flight and end with the full
one. The activity files are written again from committed files by every
``make power``, under ``build/power/work/gates/``, and the part of each that
the power analysis reads (the window alone, ``RUN_window.saif``) under
``build/power/work/``.

Derivation
==========

For each run and level, a static timing session at TT reads the level's final
netlist, its SPEF from the flow's extraction, its SDC in ``func`` mode and the
run's activity, and reports the power of its cells. The spine's session
reads the slices as their TT timing models, which carry no power, so the
spine figure holds the top's own cells only. The slice's session reads
``u_slice0``'s activity. Standard-cell power is the sum of the sequential,
combinational and clock groups. All but 90 of the spine's 72,190 pins and 15
of the slice's 236,691 take their activity from the run.

The whole block's standard-cell power is the spine's plus six slices. At full
load and at idle the six slices count as six times ``u_slice0``. With one
slice busy, the five idle slices count as ``u_slice0`` of the run in which it
idles beside a busy slice.

Each SRAM counts the active figure in the share of the window in which its
``ce_in`` is high and 0.1 mW in the rest, read from each slice's SRAM models
in the same run. All six slices are counted from their own SRAMs, RTL slices
included.

Limits of the method
====================

* Five slices run on their RTL, so their standard-cell power is taken from
  ``u_slice0``. With every walker kept busy the slices see nearly the same
  traffic: at full load their SRAMs draw from 19.92 mW (slice 0) to 20.03 mW
  (slice 5), so six times ``u_slice0``'s standard-cell power is likely close to the
  whole, not an upper figure.
* The SPEF is the flow's one extraction, not sign-off's typical one.
* Glitches are not counted, as in sign-off.
* The one-busy and idle figures use the full-load window's end, so they
  cover 2,901 cycles instead of 3,000 (5,244 to 7,881 ns).

Clock gating and SRAM enables
=============================

``make power`` also runs the own checks ``check-gating`` and
``check-sram-idle`` on the same build. 100% of the slice's 12,287 flops (12,224 in release 1.1) and
96.6% of the spine's 2,741 flops are behind a clock gate (limit 90%), and no
SRAM of the 36 was enabled in 3,000 idle cycles after the post-reset clear.
