=============================
Chitral-PTW Integration Notes
=============================

Chitral-PTW sits between the hub's six root-port groups and the memory fabric.
It has one AXI4 read master toward the fabric, one request and completion
interface for each root-port group, and a simple register port for software.
These notes say what the surrounding chip must provide and what it gets. The
ports themselves are listed in the Interface document.

The clock and model figures below come from ``make handoff``, and the power
figures from the ``check-power`` run of ``make signoff``, both in the clean
checkout of release 1.0 (commit 4d3a9da); the drop figures come from the
sign-off run of each level in that ``make signoff``. Take them again from the hand-off folder of the
delivered build.

Hand-off views
==============

``make handoff`` writes one folder for each level under ``build/handoff/``,
from the final routed layouts. Each holds the GDS, the LEF abstract, Liberty
timing models at SS, TT and FF, the Verilog netlist, the SPEF and one SDC for
each mode (``func`` and ``shift``). ``MANIFEST.txt`` lists every file with its
SHA-256 checksum and its source, and ``VIEWS.txt`` sums up the timing models.
``reports/`` holds the timing and clock reports of each level at every corner.
You can point the outputs elsewhere with ``HANDOFF_OUT=FOLDER``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout with the kit's cells merged in; the top holds the slice's
       layout too
   * - ``LEVEL.lef``
     - abstract. The slice's keeps its shapes, so that the top routes over it
       on M7. The top's closes every layer from M1 to M9 over the whole die
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, one session for each corner, written
       from the SDC without its driving cells
   * - ``LEVEL.v``, ``LEVEL.spef``
     - final netlist, and the one extraction of the routed wires that every
       corner's model reads
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as read on the final layout, with propagated
       clocks, port budgets, drivers, loads and case analysis written out

The top's models leave out its path exceptions that end on internal cells
(the bounds on the register bridge's crossings), so they may time those
paths tighter than the top's own constraints do. The writer warns of this in
each corner's log.

The kit's SRAMs (``fakeram_256x128`` and ``fakeram7_128x64``) have no layout.
They are empty cells in both GDS files, and the manifest says so. Their views
are the kit's LEF and its typical-only Liberty, so every figure that rests on
an SRAM is an estimate.

The slice abstract is also committed under ``views/ptw_slice/`` (see `Slice
abstract`_).

Outline and pins
================

The die is 542.592 x 285.120 um. Every signal pin is 1 um deep, and the pins
of each group lie in bit order from west to east or from south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 9 45 34

   * - Edge
     - Layer
     - Ports
     - Place (um from the south-west corner)
   * - south
     - M7
     - ``rp0`` to ``rp5``, each group in the order valid, ready, domain,
       page, tag, permission, completion valid, page, tag, status
     - ``rp<i>`` in slice column ``i/2``: x 1.0 to 82.6 for ``rp0``, 90.9 to
       171.0 for ``rp1``, 182.5 to 264.1, 273.2 to 353.2, 363.9 to 444.0 and
       453.8 to 535.4 for ``rp2`` to ``rp5``
   * - north
     - M7
     - AXI4 read address channel, then the read data channel
     - x 182.5 to 206.0 (``axi_arvalid``, ``axi_arready``, ``axi_araddr``), 206.4 to 215.6
       (ID, length, size, burst), 216.0 to 336.0 (read data channel)
   * - west
     - M6
     - register port, ``reg_clk``, ``clk``, resets, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - y 122.0 to 151.4: ``reg_rdata`` 122.0, ``reg_ack``, ``reg_wdata``,
       ``reg_addr``, ``reg_write``, ``reg_req``, ``reg_rst_n`` 134.5,
       ``reg_clk`` 134.7, ``clk`` 134.8, ``rst_n`` 134.9, ``scan_en``,
       ``test_mode``, ``scan_in`` 136.3 to 143.8, ``scan_out`` 143.9 to 151.4

The east edge has no signal pins. The LEF gives the exact shape of each pin.

Supplies and bumps
==================

The block has one supply, ``VDD``, and one ground, ``VSS``, at the kit's 0.7 V
typical. Both are fed from bumps on a 50 um array centred on the die: 11
columns from x 21.3 um and 6 rows from y 17.6 um, 66 bumps with ``VDD`` and
``VSS`` alternating (``VDD`` where the column and row numbers, counted from 0,
add up to an even number), 33 of each. Each bump stands on a 16 um pad over
the M9 mesh.

The top's grid is a mesh of 2.0 um M8 and M9 straps at 6.0 um pitch, which
M7 straps (0.544 um at 4.32 um pitch) join to the slices' M6 supply pins. Each
bump feeds every M9 strap of its net that lies wholly under its round pad.
``signoff/chitral_ptw.bumps.toml`` lists these connection points (2 um apart
along each strap under each pad, 417 for ``VDD`` and 438 for ``VSS``), and
``make bumps-top`` writes them again from the final DEF with
``scripts/bumps.py``. Sign-off's drop analysis uses exactly these points, so
your bumps must land on them.

Note that the top's LEF gives ``VDD`` and ``VSS`` only as M1, M2, M6 and M8
stubs at the die edges, because the abstract closes every layer over the die.
Take the bump sites from the bump map above, not from the LEF's pins.

Clocks
======

``clk`` and ``reg_clk`` enter on the west edge on M6 at y 134.8 um and
134.7 um, next to the register block and the reset synchronizers. Drive them
from unrelated sources or treat them as asynchronous. The top's tree drives
the spine's registers from ``clk`` and gives each column of slices a branch
of its own, padded so that each slice's registers arrive near the spine's
mean (Floorplan and Clocking, section Clock structure).

.. list-table:: Clock insertion from the top's pins, func mode
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` tree in the top's model, min to max (ps)
     - 602.3 to 743.1
     - 449.4 to 541.0
     - 358.8 to 435.6
   * - ``clk`` at the spine's registers, mean (spread) (ps)
     - 676.7 (667.3 to 685.6)
     - 491.5 (484.6 to 501.1)
     - 385.8 (379.9 to 395.2)
   * - ``clk`` spread over all sinks with derates, slices by their
       models (ps)
     - 113.2
     - 96.0
     - 90.4
   * - ``reg_clk`` tree in the top's model, min to max (ps)
     - 172.0 to 210.7
     - 128.7 to 152.1
     - 102.4 to 120.7
   * - least ``clk`` period in the top's model (ps)
     - 856.2
     - 623.7
     - 502.7

The model figures are at a clock slew of 20 ps (``VIEWS.txt``), and the
register figures come from ``reports/clock_func_CORNER.rpt``. The least
period at SS leaves 53 ps on the top's own register paths. The port registers
lie within 9.6 ps of the spine's mean at every corner.

Resets
======

``rst_n`` resets the ``clk`` logic and ``reg_rst_n`` the ``reg_clk`` logic. Both
are active low and asynchronous at the pins, and each passes a two-flop
synchronizer in its own domain (bypassed while ``test_mode`` is 1). Either
reset may be asserted alone at any time. Keep the resets low for at least the
times below (Specification, section Resets):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 8 ``clk`` cycles (7.3 ns)
     - each slice clears its TLB and walk cache, and ``rp<i>_req_ready``
       rises at most 300 ``clk`` cycles after ``rst_n`` rises at the pin,
       unless an invalidation or configuration update reaches the slices
       before their clear is done. Ready then rises when that command's TLB
       work is done.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - the register side takes a new command once the core's busy and
       acknowledge levels are both low
   * - both together
     - When both resets are low together, as at power-up, ``rst_n`` must stay
       low until ``reg_rst_n`` has been low for its minimum length.
     - after that the two may be released in either order

A normal start is: assert both resets together with both clocks running, hold
them low until ``reg_rst_n`` has been low for its minimum length, which also
covers that of ``rst_n``, release them, wait for ``rp<i>_req_ready``, program
the table base and the other settings over the register port, and apply them
with ``CONFIG_APPLY`` before traffic starts. ``STATUS`` bit 3 shows that the
configuration has been applied. The spine takes a core reset at the third
``clk`` edge after ``rst_n`` falls at the pin and the slices at the fifth, or
at the first and the third while ``test_mode`` is 1, so the root ports and the
fabric must ignore the outputs in between.

Port timing
===========

The block was closed against the budgets below (``constraints/chitral_ptw.sdc``
and ``signoff/chitral_ptw.toml``). Each budget is the share of the period that
the outside takes, counted from the clock edge at the mean arrival at the
spine's registers. The block uses the rest, less the uncertainty. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. Setup
uncertainty is 27 ps and hold uncertainty 8 ps, and cell and wire delays carry
5% derates on each side.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - Outside, max (ps)
     - Notes
   * - ``rp<i>_req_*`` in, ``rp<i>_req_ready`` and ``rp<i>_cpl_*`` out
     - ``clk``
     - 410
     - min 0, in both modes
   * - ``axi_*`` in and out
     - ``clk``
     - 455
     - min 0, in both modes
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2,000
     - min 0
   * - ``scan_in``, ``scan_out``
     - ``clk`` (bit 51: ``reg_clk``)
     - 30% of the period in ``shift``, 10% in ``func``
     - chains of the spine and of every slice
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - one period, no hold check
     - asynchronous, bounded by ``set_max_delay``

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``,
and are not timed as data. The only paths between the two clocks are the
register bridge's crossings, each bounded by the faster clock's period with
no hold check.

Slice abstract
==============

The top places the slice six times from its abstract. The copy that the top
is built with is ``build/ptw_slice/views/`` (``make views-slice``), and the
same LEF and Liberty files are committed under ``views/ptw_slice/``, written
by ``make views-commit``. Sign-off's ``rebuilt`` check holds the committed
copies to the ones built from the final slice layout, so run ``make
views-commit`` after every slice run that changes them.

The slice draws some shapes beyond its outline, on its north and south edges:
the rails of its edge rows (M1 and M2, 9 nm) and the via stacks that join them
to the grid (M3 pads 17 nm, M4 12 nm, M5 23 nm, and their cuts). The abstract
lists each of them as an obstruction of its layer beyond the macro's size, so
that a router keeps its spacing to them. Keep your own wires out of them, and
note that a placement halo drawn from the outline alone does not cover them.

The slice's pins all lie on its north edge on M5, and its clock pin is at x
89.9 um. Its supply pins lie on M6 over the whole slice. Each model folds the
slice's own clock tree into its arcs, so that input setup times come out
negative and hold times large, counted from the clock at the slice's ``clk``
pin.

.. list-table:: Slice models at a 20 ps slew (``VIEWS.txt``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - clock tree inside the slice, min to max
     - 344.0 to 434.1
     - 255.6 to 309.9
     - 203.4 to 245.5
   * - mean arrival at the slice's registers, alone
     - 375.4
     - 275.9
     - 219.8
   * - root-port inputs, worst setup / hold
     - -118.1 / 301.9
     - -103.0 / 227.1
     - -83.6 / 183.1
   * - root-port outputs, clock to output
     - 458.4 to 560.6
     - 339.2 to 402.4
     - 266.9 to 313.5
   * - least period
     - 879.0
     - 641.9
     - 512.1

The models don't see the top's wires over the slice, nor do they share the
top's clock tree with the slice's registers. The flat timing across the
hierarchy (``make flat-timing``, run by ``make signoff`` of release 1.0)
measured what this leaves out:

* Inside the slices, flat and alone agree: +7.6 ps of hold at FF and +30.0 ps
  of setup at SS.
* Across the slice pins, the top with the models reads hold 6.4 ps better at
  FF (13.4 ps against 7.0 ps flat) and setup 0.6 ps better at SS (35.0 ps
  against 34.4 ps flat).

Leave at least 7 ps of hold and 15 ps of setup beyond what the top shows with
the models on every path that crosses a slice pin, and judge the top by the
flat timing.

AXI4 fabric
===========

The AXI4 interface's reset is ``rst_n`` at both ends, as AXI4 requires, so you
must reset the fabric's port for Chitral-PTW with the same ``rst_n``. A core
reset then leaves no read in flight in the fabric. If the fabric kept a read
across the reset, its beat would come back with an ARID that a new walk is
using, and that walk would follow a wrong chain. Where the fabric needs a
longer reset than the core, the longer one applies (Specification, section
Resets).

Because the core reset passes through a synchronizer, ``axi_arvalid`` can stay
high for a few ``clk`` cycles after ``rst_n`` falls at the pin (Specification,
section Resets). The fabric is already in reset then and must not act on it.
Chitral-PTW raises ``axi_arvalid`` again only after the post-reset clear.

The master has only the read address and read data channels. Tie the write
channels off at the fabric, and give ``ARLOCK``, ``ARCACHE``, ``ARPROT``,
``ARQOS`` and ``ARREGION`` the fabric's values for page-table reads, which
must be coherent with the processors that write the table. The fabric must
answer every read with one beat and ``RLAST`` high, and may return reads in any
order. It should keep ``axi_arready`` high as much as it can, since the
chain-read bound holds only while it does.

Root ports
==========

The completion channel has no ready. Each root port reserves a completion
buffer for every tag that it issues and doesn't reuse a tag until its
completion has arrived. Completions come back in any order.

A core reset drops every request that the slices hold, without completion.
Requests taken in the few cycles before the reset reaches the slice are
dropped as well (Specification, section Resets). The root
ports must therefore treat a core reset as the loss of every outstanding
translation and reset their tag state with it.

Register port
=============

The register port is a request and acknowledge port in the ``reg_clk``
domain. Hold ``reg_req`` and the access fields stable until ``reg_ack``, which
is high for exactly one cycle. In the next cycle, lower ``reg_req`` or present
the next access. Accesses that need the core (``CONFIG_APPLY``,
``INV_COMMAND``, ``COUNTER_CLEAR`` and counter reads) take as long as the
core's work, and can take several microseconds while walks drain, so a bridge in
front of this port must not time them out while ``rst_n`` is low. If you reset
the register side alone, start the interrupted access again after the reset.

After a core reset, apply the configuration again with ``CONFIG_APPLY`` before
traffic starts. ``STATUS`` bit 3 shows whether that has happened.

Placement
=========

The six slice instances stand in two rows of three beside a horizontal spine.
Slice ``u_slice<i>`` stands in column ``i/2``. Even slices stand in the south
row in orientation R0, and odd slices in the north row mirrored about the x
axis (MX), so that every slice's pins, which are all on one edge, face the
spine. The Floorplan and Clocking document gives the sizes.

Scan
====

Chitral-PTW has 52 scan chains, each with its own ``scan_in`` and ``scan_out``
pin. Bits ``8i+7:8i`` carry the eight chains of slice ``i``, bits 50:48 the
spine's ``clk`` chains and bit 51 the spine's ``reg_clk`` chain. Shift at up to
100 MHz with ``scan_en`` and ``test_mode`` both high. ``test_mode`` must stay
high during capture as well, so that the tester controls both resets from the
pins. Only shift is timed, so capture runs at the shift clock.

Power and drop
==============

The Power document gives these figures with their activity and derivation.
All are estimates, because the SRAM views are typical only and the SRAMs'
power is the specification's figure. Power is at TT in ``func`` mode, from the
``check-power`` run of ``make signoff`` of release 1.3, which runs the script
of ``make power`` on the released layouts.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Figure
     - Value
   * - standard-cell power at full load, idle, one slice busy
     - 121.5, 7.3 (6.0%) and 26.5 mW (21.8%)
   * - total power with the SRAMs at full load, idle, one slice busy
     - 241.3, 10.9 and 49.4 mW
   * - 1.25 times full load
     - 301.7 mW, or 331.9 mW with every SRAM enabled in every cycle
   * - full-load power in the top's sign-off run
     - 376.3 mW, with each slice at its own run's 61.61 mW (release 1.3)
   * - static drop inside a slice, limit 0.6%
     - 0.322% on ``VSS`` (2.25 mV) and 0.317% on ``VDD``, slice's sign-off
       run of release 1.3
   * - static drop from the bumps to the slice pins, limit 1.8%
     - 1.116% on ``VDD`` (7.81 mV) and 1.103% on ``VSS`` (7.72 mV), top's
       sign-off run of release 1.3

Sign-off judges the drop at its own full-load power, which counts every SRAM
at its full figure on top of the energy in the SRAM's Liberty file, and so
lies above the 1.25 times full load of this table. At the typical 0.7 V the
block draws about 0.34 A at full load, and about 0.54 A at sign-off's power.

Known deviations and gaps
=========================

Release 1.3 has no known deviation from the Specification. Software that
polls ``STATUS`` after ``CONFIG_APPLY`` can wait for either flag, because the
busy flag falls one ``clk`` cycle after the applied flag rises. You should
still know these:

* Sign-off's DRC samples windows of a large die. The project's whole-die DRC
  finished both levels of release 1.1 and the slice of release 1.2, but was
  not run on release 1.3, and marks rules outside its stock set:
  the via-width rule on the top's M7 and M8 power-grid vias, M4 and M5
  spacing and tip-to-tip rules that the router is not given, and V0 and LIG
  rules inside the kit's ``ICGx1``, ``TIELOx1`` and ``TIEHIx1`` cells, which
  mark them when placed alone (the verification document gives the counts).
