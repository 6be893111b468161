=========================================================
Slice outline for 63% and the input-capture gate's enable
=========================================================

The slice's core was sized for 63% from the scan netlist's area, but port
buffers, the clock tree and timing and hold repair add to it. The routed slice
of commit 170e762 (32 walkers) had 73.2% standard-cell utilization in a
169.344 x 114.480 um outline. The floorplan now multiplies the scan netlist's
area by the growth measured there (1.17) before sizing the core.

The larger outline moved the input-capture gate's clock and lengthened its
enable wire, and the gate's enable check failed:

.. code-block:: text

   Startpoint: rp_req_valid (input port clocked by clk)
   Endpoint: u_capture_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         348.6  348.6   clock network delay (propagated)
                         520.0  868.6 ^ input external delay
                         ...
                         969.5   data arrival time
                         101.6 1010.6   clock network delay (propagated)
                         -64.6  919.0   library setup time
                         -50.5   slack (VIOLATED)

The gate is clocked near the root of the tree, about 250 ps before the port
registers that the input budget counts from, and its enable came straight
from ``rp_req_valid``. Three changes followed, one run each:

* The two first gates are fixed under the pins that they serve (the root gate
  under ``clk``, the capture gate under ``rp_req_valid``) before global
  placement. The clock tree stage had placed them under the clock pin and
  legalization had then moved them 60 um into the core.
* The channel registers that the spine's late read-request ready loads keep
  their multiplexers (synthesis leaves them ungated), since a gate's enable
  is due far earlier than a flop's data. Their gates had missed by 12 ps.
* The capture gate is SLVT, whose setup at SS is 35 ps against the RVT gate's
  61 ps.

That left the gate 26 ps short at 520 ps, and the root-port budget then had to
grow for the top (see the top's root-port record), so the gate now opens
whenever the slice is ready for a request (commit cc559bc) and
``rp_req_valid`` reaches only data pins. Hold margins came down from 20 and
15 ps to 8 and 5 ps, because they had put six hold buffers, 210 ps at SS, on
every root-port input.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst endpoint
   * - commit 170e762
     - 169.344 x 114.480
     - 73.2%
     - +21.5
     - +12.3
     - 
   * - core sized for the routed area
     - 179.712 x 120.960
     - 63.4%
     - -50.5
     - +42.5
     - capture gate enable
   * - gates fixed, channel registers ungated
     - 179.712 x 120.960
     - 63.7%
     - -26.0
     - +3.4
     - capture gate enable
   * - SLVT gates
     - 179.712 x 120.960
     - 63.7%
     - +6.8
     - +1.6
     - read-request ready to channel register
   * - capture gate on ready, 580 ps root-port budget, lower hold margins
     - 179.712 x 120.960
     - 62.1%
     - +1.7
     - +7.3
     - ``rp_req_*`` to the input register

All figures are the flow's routed reports (func, with the slow and fast
corners loaded one at a time). SRAM paths rest on typical-only SRAM views and
are estimates.
