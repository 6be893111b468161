===================================
Chitral-PTW Floorplan and Clocking
===================================

The die holds six slices in two rows of three with a horizontal spine between
the rows. Each slice has its pins on one edge, and that edge faces the spine,
so the short spine-to-slice links stay inside the spine's height. The root-port
links enter from the south edge and run north over the slices, and the AXI4
links enter from the north edge above the spine's read units.

The sizes in this document are first estimates from the planned cell counts.
The first synthesis replaces the cell areas, and the floorplan scripts derive
the outlines from the synthesized netlist by the same rules, so the rules are
what you should check against. Power figures rest on the typical-only SRAM
power model and on the power density of the plan, and are estimates as well.

Slice outline
=============

A slice holds four TLB SRAMs (``fakeram_256x128``, 16.72 x 84 um, pins on one
long side on M4) and two walk-cache SRAMs (``fakeram7_128x64``,
16.72 x 21.6 um).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - flops at ``WALKERS`` = 24, as scan flops of 0.3645 um2
     - 6,500, 2,400 um2
   * - other cells, about 43,500 at 0.09 um2
     - 3,900 um2
   * - clock gates, clock and hold buffers, taps
     - 600 um2
   * - standard-cell area
     - 6,900 um2
   * - area for standard cells at 63% utilization
     - 10,950 um2
   * - TLB SRAMs, 4 x 1,404.5 um2
     - 5,618 um2
   * - walk-cache SRAMs, 2 x 361.2 um2
     - 722 um2
   * - core area
     - 17,290 um2

The 63% is standard-cell utilization, the placed standard-cell area (taps,
buffers and clock cells included, fill and decap excluded) over the core area
less the macros and their halos. Sign-off's ``utilisation_pct`` counts the macros as
well, so both figures are reported.

The macro row sets the least width. Each TLB pair stands face to face around a
channel that holds its ways' address, write-data and read-data registers.
Rows narrower than 14 um get no taps, so the channel is 17 um wide, which is
the 14 um tap limit between two 1 um macro halos plus 1 um for placement
slack. The two walk-cache SRAMs stand back to back in the middle, pins facing
outward to the walker pool, with at least 14 um of rows plus halos on each
side. This gives a least width of
4 x 16.72 + 2 x 17 + 2 x 16.72 + 2 x (14 + 2) = 166.3 um. At that width the
core area gives a height of 104 um, which still leaves more than the 10.8 um
band that the port registers need above the 84 um SRAMs. Snapped to the
placement grid, the slice outline is about 167.6 x 104.2 um.

All macros stand flush with the far edge from the spine, and the outer TLB
SRAMs flush with the side edges, because rows narrower than 14 um between a
macro and an edge would get no taps. The input, completion and spine-interface
registers lie in the band along the spine-facing edge. The tag compare and the
walker pool lie between the pairs.

Sizes as built
==============

At 32 walkers the synthesized slice has 7,181 um2 of standard cells, and the
scan swap adds 881 um2. Port buffers, the clock tree and timing and hold
repair added another 17% in the routed slice, so the floorplan sizes the
core for the scan netlist's area times 1.17 at 63%. The slice outline is
179.712 x 120.960 um. Sized that way, release 1.2's netlist would need one
row more, so the slice settings keep the outline of release 1.1
(``fixed_core``), whose predicted utilization is 63.0%, and the top's die,
floorplan and bump map do not move. The floorplan stops if a kept outline
would predict more than 66%. The routed slice has 62.1% standard-cell
utilization (73.1% with the macros). The die is 542.592 x 285.120 um
(1.90 : 1), with 1.728 um channels between the slice columns and a 43.2 um
spine. These figures are from the flow run of commit 9736244.

Slice pins
==========

All 666 slice pins lie on the spine-facing edge (north in the slice's own
frame) on M5, with the clock pin at the middle of the edge. The root-port,
reset, scan, invalidation and configuration pins lie west of the clock pin,
and the read-return, read-request and event pins east of it. At four M5
tracks (0.192 um) per pin they take about 128 um of the edge.

Die
===

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - channel between slice columns (at most 12 um)
     - 6.9 um
   * - die width, 3 slices and 2 channels, snapped
     - 518.4 um
   * - spine height
     - 32.4 um
   * - die height, 2 slices and the spine
     - 240.8 um
   * - aspect ratio
     - 2.15 : 1

The channels hold no cells, because they are narrower than the 14 um tap
limit. They keep the slices' halos apart and give the top's lower layers a way
between the columns. The spine's height is set by its horizontal wiring
rather than by its cells. About 630 wires cross the spine between two columns
(the 269-bit read-return bus, the read-request channels of two slices, and the
invalidation and configuration broadcasts), which is about 22 um of M4 and M6
tracks at 80% use. With rows for the R input register, the column
distribution registers and the arbiter, the spine is 120 rows (32.4 um) high.
Its own cells, about 3,500 um2 at 25,000 cells, would fill only about 15 um at
45% utilization. The die has no margin beyond the slices and the spine.

Slice ``i`` stands in column ``i/2``. Even slices stand in the south row in
R0, and odd slices in the north row in MX, so that every slice's pin edge
faces the spine.

Top pins and layers
===================

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Edge
     - Ports
     - Layer
     - Pins
   * - south
     - root ports, in port order, each port within its slice's column,
       ``rp0`` westmost
     - M7
     - 6 x 136
   * - north
     - AXI4, above the spine's read units
     - M7
     - 344
   * - west
     - register port, clocks, resets, test and scan, next to the register
       block and reset synchronizers at the spine's west end
     - M6
     - 193

The root-port links run north on M7 over the south-row slices, and over the
spine as well for odd ports. The AXI4 links run south on M7 over the
north-row slice of the middle column. Slices route signals on M1 to M6 and
the top on M1 to M7. M8 and M9 carry power only.

Power grid and IR drop
======================

The static drop must be at most 3% per rail at 1.25 times full-load power.
Drop is linear in current, so this is 2.4% at full load, the power at which
sign-off computes it. The budget is shared between the levels, whose drops
add.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Share
     - Grid
   * - top
     - 1.8%
     - An M8 and M9 mesh of 2.0 um straps at 6.0 um pitch, fed at the bumps,
       and M7 straps of 0.544 um at 4.32 um pitch that land on the slices' M6
       pins.
   * - slice
     - 0.6%
     - M1 and M2 rails, M5 and M6 straps at 5.4 um pitch, and denser M5 straps
       (2.16 um pitch) over the SRAMs' M4 supply pins. Three more M5 pairs
       stand 0.5 um inside the ends of the TLB-channel rows that the pitch
       leaves more than 2.5 um from a strap. The M6 straps are the slice's
       supply pins, 23 a net across the full width.

Current
-------

Full load is every slice at one lookup per cycle with every walker busy. Over
the workload's load window the slice's sign-off power is 60.1 mW, of which
42.6 mW is SRAM at the specification's figures, so it is an estimate. At the
typical corner's 0.7 V a slice draws 86 mA on each rail. The spine adds about
7 mW, so the die draws about 368 mW, or 525 mA a rail. Each rail has 33 bumps, about 16 mA
each, and the current of a slice comes mostly from the four or five bumps of
its rail above it.

Feed points
-----------

Bumps stand on a 50 um array centred on the die, with VDD and VSS
alternating, so each rail's bumps are 71 um apart on the diagonal. A bump's
16 um round pad feeds every M9 strap of its net that lies wholly under it, at
points 2 um apart along the strap. At 6.0 um pitch that is two or three straps
of each net under every pad. ``make bumps-top`` writes these points from the
final DEF, and sign-off compares them with the committed copy.

Resistance from M9 to the slice pins
------------------------------------

Sign-off takes 0.401 ohm a square for M7 to M9, 8.2 ohm a cut for V6 and V7,
and 6.3 ohm a cut for V8. M6 is 0.38 ohm a square.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Element
     - Geometry
     - Resistance
   * - M8 and M9 mesh
     - 2.0 um straps, one net a third of each layer
     - 1.2 ohm a square for each net and direction
   * - V8 at each M8 and M9 crossing
     - 17 x 18 cuts
     - 0.02 ohm
   * - V7 at each M7 and M8 crossing
     - 26 x 7 cuts
     - 0.05 ohm
   * - M7 strap
     - 0.544 um
     - 0.74 ohm/um
   * - V6 at each M7 crossing of an M6 pin
     - 4 x 7 cuts
     - 0.29 ohm
   * - slice M6 pin
     - 0.288 um
     - 1.32 ohm/um

Sign-off's drop analysis joins a slice's current to its M6 pins at the middle
and at the two ends of each pin, not along them. From those points the current
runs along the pin to the nearest M7 strap of its net, so the M6 length between
them sets the landing's resistance. The M7 pitch divides the 181.44 um column
pitch, so that every slice sees the same landing, and the offset puts a VSS
and a VDD strap 0.37 um either side of each slice's middle. No point of a pin
is then more than 2.2 um of M6 (2.9 ohm) from an M7 strap of its net. M7 allows no width
above 0.544 um, so the landing can only be made denser.

Measured drop
-------------

The table gives the worst drop, which is at a slice's pins in every row. The
first four rows are trial grids, rebuilt on the previous routed top and
measured by sign-off's ``ir`` check with 61 mW for each slice. The first of
them is the previous grid. The trials with 2 um feed points took every strap
whose centre line lies under the pad. The flow's feed points take only the
straps wholly under it and keep each feed square within the pad, so there are
fewer of them (417 and 438 against 600 and 579). The last row is sign-off's
``ir`` check on the flow run of this grid, with the slice's own 60.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - VDD
     - VSS
     - Worst slice, VDD and VSS
   * - M8, M9 1.6 um at 12.5 um, three points a strap, M7 at 10.8 um
     - 3.40%
     - 2.56%
     - 4, 4
   * - M8, M9 2.0 um at 6.0 um, points 2 um apart, M7 at 10.8 um
     - 1.83%
     - 1.28%
     - 4, 4
   * - as above, M7 at 4.32 um, first strap at 1.0 um
     - 0.97%
     - 0.96%
     - 4, 1
   * - as above, M7 at 4.32 um, first strap at 2.816 um
     - 0.99%
     - 1.08%
     - 4, 5
   * - this grid (first M7 strap at 3.088 um), flow run
     - 1.09%
     - 1.08%
     - 4, 1

Widening the mesh and feeding every strap under the pad took 8 to 11 mV off
the drop at every slice. The rest of the first grid's excess was the landing
on slice 4. With M7 at 10.8 um pitch, the nearest VDD strap was 3.6 um of M6
(4.8 ohm) from the middle of slice 4's pins, against about 1 um at the other
slices, so slice 4 stayed about 5 mV worse than the rest on VDD. The 4.32 um
pitch took 6 mV off slice 4's VDD drop and about 2 mV off the others. The
offset of the M7 straps moves the drop by up to 0.12 point. In the flow run
the spine's worst cell drops 4.7 mV on VDD and 4.4 mV on VSS, and the slices
7.6 and 7.5 mV.

Inside the slice the rails reach M5 only where an M5 strap crosses them, so a
row that starts at an SRAM's halo is fed from its far side. In the TLB
channels the 5.184 um pitch left the first strap 3.5 to 4.4 um from three of
the row ends, and on one layout of release 1.3 two BUFx12f clock buffers at
such an end (x = 147.6 um) dropped 0.649% on VDD and 0.568% on VSS in
sign-off's ``ir`` check, over the slice's 0.6%. The pairs at those three ends
took the flow's own vectorless estimate of the worst drop from 0.83% to
0.51%. Halving the M5 pitch instead took it to 0.48%, but moved the slice's
M5 pins by 9.5 um, so that the root-port pins of the first column no longer
fitted under it at the top.

The M7 power straps block about a third of M7's tracks, against a seventh at
10.8 um pitch. The root-port and AXI4 links over the slices need about a tenth
of them, and the routed top has no router violations.

Clock structure
===============

``clk`` enters on the west edge at the spine's height. The tree builder
drives the spine's registers from it, while each column of slices gets a
branch of its own: a chain of trunk buffers along the spine to the column,
then padding buffers. The padding brings each slice's registers (its clock
pin plus its own mean insertion, taken from the slice's final clock report) to
the mean arrival at the spine's registers, and where the farthest column would
come later, padding in front of the spine's tree delays the spine instead.
Left to the tree builder, the balance between the spine and the slices'
insertion from their timing views moved the spine's mean from 650 to 866 ps
between two runs, and each 100 ps of insertion costs a root-port link about
10 ps in derates. The flat timing across the hierarchy checks the result.
``reg_clk`` drives a small tree at the spine's west end.

Inside a slice the clock pin drives two branches:

* The root clock gate, placed next to the pin, feeds the tree of every
  register, SRAM and leaf gate of the slice apart from the input-capture
  registers. Leaf gates below it serve every register group that has an
  enable.
* A separate branch feeds the gate of the input-capture registers
  (root-port request, invalidation and configuration levels). These
  registers must capture in the first cycle of activity, before the root gate
  has opened. The gate opens whenever the slice is ready for a request, and
  for the other inputs' changes, rather than on ``rp_req_valid``: a gate
  enable from that pin, 520 ps or more into the cycle, misses the gate's early
  clock, so the valid only reaches data pins. The gate and the root gate are
  fixed under the pins that they serve, in SLVT for their shorter setup.

The root gate's enable is the OR of the slice's reset, the post-reset clear,
registered busy flags (pipeline, walkers, miss buffer, completion queue,
commands) and the captured valids. Every leaf gate that feeds flops with a
reset also takes the reset in its enable. Every register on a port path, the
input-capture registers included, is balanced to the same insertion as the
gated leaves, because sign-off's ``clocks`` check holds port registers near
the mean arrival (on ASAP7 within 5% of the period, or 30 ps).

The root gate's enable is launched from leaf registers, which are clocked
late, and must reach the root gate, which is clocked early. Its budget is the
period less the insertion below the gate, the gate's setup and the
uncertainty. With about 200 ps of insertion below the gate (estimate) that is
about 909 - 200 - 30 - 27 = 650 ps, against an OR of some 40 flags and up to
80 um of wire. The path is timed as a gating check and reported on its own.

Port budgets of the slice
=========================

The slice is timed alone with the budgets below, each counted from the mean
clock arrival like the top's. On a root-port link the top's 410 ps, the top's
link and the slice's own budget must add up to the period in flat timing. The
top's share is its link from the south pin to the slice pin: up to 165 um on
M7 over a south-row slice and the spine, with at most 20 um along the spine,
since the two ports of a column share the span of the slice's pins. A port
path at the top also pays the 5% derates on about 570 ps of clock insertion,
because its launch counts from the mean register arrival and gets no credit
for the common tree; in flat timing that cost came to about 20 to 40 ps.

Measured on the routed top of commit ac7d431 at SS (late arrival from pin to
pin, port driver excluded), the input links take 102 to 129 ps and the output
links 169 to 213 ps, the longer ones where repair added hold buffers on the
completions of the north-row slices. Hence:

* inputs: 410 + 129 + 40 = 579 ps, so the slice takes 580 ps and keeps
  909 - 580 = 329 ps for its own path to the capture register;
* outputs: 410 + 213 + 27 = 650 ps, so the slice's clock-to-pin path gets
  909 - 650 = 259 ps. Alone it measured 247 ps (81.8 ps of slack against the
  earlier 580 ps budget).

Flat timing of that layout left +17.8 ps of setup on these links at SS and
+8.9 ps of hold at FF. The AR and R registers stand in the spine below the AXI4
pins with only wire between, so the 455 ps AXI4 budget leaves 427 ps for
that wire (about 110 ps over the north-row slice, estimate) and the
register's own delay. The slice's read channels are therefore one spine stage
away from the pins, and their budgets come from that stage.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Slice ports
     - Budget
     - Derivation
   * - ``rp_req_*`` inputs
     - 580 ps
     - top's 410 ps plus up to 129 ps of link and 40 ps of the top tree's
       derates, which leaves 302 ps inside the slice before uncertainty
   * - ``rp_req_ready``, ``rp_cpl_*`` outputs
     - 650 ps
     - top's 410 ps plus up to 213 ps of link and 27 ps of derates
   * - ``rd_req_*_valid``, ``_addr``, ``_walker`` outputs
     - 450 ps
     - the top needs up to 170 um of wire to the arbiter, the arbitration
       and the AR register's setup, while the slice launches from a register
       with 432 ps to spare
   * - ``rd_req_*_ready`` inputs
     - 600 ps
     - the ready starts at the slices' valid registers and returns through
       the spine's grant, leaving 282 ps for the slice's load enables
   * - ``rd_ret_*``, ``inv_*``, ``cfg_*`` inputs
     - 300 ps
     - launched from spine registers next to the slice's pins
   * - ``inv_done``, ``cfg_idle``, ``event_*`` outputs
     - 300 ps
     - captured in spine registers next to the slice's pins

The read-request ready forms a loop that starts and ends in the slice, so the
two slice budgets don't add up to it. The flat timing across the hierarchy
checks that loop as a whole.

The routed repair of each level times the slow and the fast corner in one
session. The port budgets then count from one reference register for both,
the one nearest the mean arrival at either corner, and on the root-port
requests that reference read setup up to 22 ps better at SS and hold up to
12 ps worse at FF than each corner alone. The repair therefore put two to four
hold buffers on root-port request inputs where fewer served. After the
repair, each level lists the hold buffers on paths with less than 25 ps of
setup slack at SS, timed alone, and removes them at FF, timed alone, the
costliest first, wherever the hold slack through the buffer stays above the
routed hold margin (5 ps in the slice, 12 ps at the top) without it. The
joined nets are routed again. On the layouts of release 1.3 this removed 84
of 281 listed buffers in the slice and 9 of 10 at the top.
