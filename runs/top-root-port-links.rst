==========================================
Root-port links at the top and the clock
==========================================

With the larger slice (179.712 x 120.960 um) the die grew to
542.592 x 285.120 um, and the routed top missed setup on the root-port links of
the north-row slices, whose wires cross a south-row slice and the spine:

.. code-block:: text

   Startpoint: rp3_req_valid (input port clocked by clk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                         703.9  703.9   clock network delay (propagated)
                         410.0 1113.9 ^ input external delay
        15.8   72.7   25.2 1139.1 ^ rp3_req_valid (in)
        18.3   26.9   41.6 1180.7 ^ load_slew18496/Y (BUFx12f_ASAP7_75t_SL)
         9.7   16.7   30.3 1211.0 ^ rebuffer636/Y (BUFx12f_ASAP7_75t_SL)
                21.4    4.8 1215.8 ^ u_slice3/rp_req_valid (ptw_slice)
                         276.4 1185.4   clock network delay (propagated)
                          26.1 1184.5   library setup time
                         -31.3   slack (VIOLATED)

The top's wire took 102 ps of the 110 ps that the slice's 520 ps budget left
it, but the launch counts from the late mean arrival at the spine's registers
(704 ps) and the capture from the early arrival at the slice pin, with no
credit for the shared tree. The 5% derates on the top's 300 ps of tree cost
about 30 ps that the slice budget had not allowed for. Three changes followed:

* The slice's root-port budgets went from 520 to 580 ps (top's 410 ps, 140 ps
  of wire, 30 ps of derates), so the slice's own paths leave the top that
  much more. To meet them, the slice's hold margins came down (they had put
  210 ps of hold buffers on each input) and its capture gate no longer takes
  ``rp_req_valid`` (see the slice record).
* The top's clock tree is built for the spine alone, and each column of
  slices gets a chain of trunk buffers along the spine plus padding to the
  spine's mean. Two runs of the stock tree on the same design had put the
  spine's mean at 650 and 866 ps, since the tree builder balanced the spine
  against the slices' view insertion on its own terms. With the branches the
  mean is set by the farthest column.
* Scan pins keep 30% of the period in shift mode, but only 10% in functional
  mode, where nothing samples them. Two chains from the east column to the
  west edge had missed 30% of the 909 ps period by 13 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine mean SS (ps)
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Worst endpoints
   * - 520 ps slice budget
     - 649.5
     - -31.3
     - -2182.5
     - +20.3
     - north-row ``rp*_req_*`` and ``rp*_cpl_*``
   * - 580 ps slice budget, stock tree
     - 649.5
     - -13.2
     - -23.5
     - +19.8
     - ``scan_out[47]``, ``scan_out[39]`` in func
   * - scan pins at 10% in func, stock tree
     - 793.6
     - -35.5
     - -4193.2
     - +19.9
     - north-row ``rp*_req_page``
   * - slice branches on the trunk
     - 652.4
     - -16.1
     - -573.7
     - +20.1
     - north-row ``rp*_req_*``, ``rp1_cpl_page``
   * - hold repaired only once routed
     - 650.0
     - -2.4
     - -3.3
     - +11.4
     - ``rp3_cpl_page[14]``, ``rp1_cpl_page[15]``, ``rp1_cpl_page[20]``

The last change came from the completions: hold repair before routing, on
estimated wires, had put up to six hold buffers (100 ps at SS) on each
root-port completion, which once routed had 100 ps of hold in hand. The top
now repairs hold only on the routed layout. Three completions of north-row
slices still miss by up to 2.4 ps. Their paths leave the slice 506 ps after
its clock pin and cross the spine and a south-row slice on a chain of six
small buffers (222 ps), the last of which drives the unbuffered M7 wire over
the slice. Two further tries made them worse (see the run table).

Sign-off then asked for a buffer at 24 register, AXI4 and reset ports, which
repair had taken out where they did not pay. With those buffers placed and
kept (370 port buffers), the repairs settled differently and the miss moved to
20 request inputs of slice 5, by up to 11.8 ps (TNS -117.8 ps). It is listed
as pending. Closing it needs a faster root-port link over the south-row
slices (a wider M7 wire, or the slice pins of the north-row slices' requests
moved nearer their top pins), which was not tried.

All figures are the flow's routed reports of the top on the slice's timing
views (func, slow and fast corners loaded one at a time).
