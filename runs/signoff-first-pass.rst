======================================
First whole sign-off run of each level
======================================

The slice ran on the layout of commit 3ac5302 and the top on that of commit
3ed1202 (the slice's layout is the same in both, as the flow rebuilt it
byte for byte). Both ran with ``--record``, which wrote ``runs/signoff.csv``.

Slice
=====

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 214 s
   PASS  slack        36 of 36 items passed, 924 s
   PASS  drc          3 of 3 items passed, 2041 s
         note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  clocks       10 of 10 items passed, 2292 s
   FAIL  mutants      1 of 2 items passed, 2543 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL ptw_slice (not signed off): 26 passed; failed: mutants

Setup slack was +10.9 ps at SS and hold +8.9 ps at FF, the static drop 0.47%
(3.3 mV) against 0.6%, and full-load power 61.0 mW, of which 42.6 mW is the
SRAMs at the specification's figures (an estimate). The mutants ran with the
bench of that commit; the replacement and walk-cache test added after it
(commit f5d3905) catches 24 of 30, still short of 26.

Top
===

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 391 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   FAIL  slack        35 of 36 items passed, 391 s
         fail setup/func/SS: -0.002717 ns (at least 0), rp5_req_page[31] to u_slice5/rp_req_page[31];
         3 of 8247 endpoints miss, by 0.006293 ns in all
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  gatesim      20 of 20 items passed, 1512 s
   FAIL  ir           0 of 2 items passed, 1826 s
         fail drop/VDD: 3.393 % (at most 1.8), 23.8 mV at u_slice4 (452.786, 82.63)
         fail drop/VSS: 2.5609 % (at most 1.8), 17.9 mV at u_slice4 (452.762, 82.75)
   OPEN  mutants      0 of 1 items passed, 1847 s
   ERROR routing      5 of 6 items passed, 2211 s
         error rules: openroad had not finished after 30 minutes

The setup miss is the root-port link into the north-east slice that the
flow's own report also shows (-11.8 ps there, with its own extraction). The
missing port buffer is on a slice scan output that passes through the top.
The drop of 3.4% is twice the top's share. It peaks over the south-east
slice, between bump rows, and comes from the M8 and M9 mesh (1.6 um straps at
12.5 um pitch) rather than from the slice, whose own drop is 0.47%. The
routing rules' check ran out of time on one tile and is run again with more
patience.

A trial of the top's grid with M8 and M9 straps of 2.0 um at 8.0 um pitch
(the most that the rules allow in width, against 1.6 um at 12.5 um), run
through the flow and ``signoff run --only ir`` outside the committed flow,
brought the drop to 2.16% on VDD and under 1.8% on VSS, with the worst point
unchanged over slice 4. The mesh is therefore only part of the drop; the M7
straps that land on the slices' M6 pins (10.8 um pitch) are the next thing to
widen. The committed grid is unchanged, and the drop stays pending.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M8, M9: 1.6 um at 12.5 um (committed)
     - 3.39%
     - 2.56%
   * - M8, M9: 2.0 um at 8.0 um (trial)
     - 2.16%
     - under 1.8%
