==========================================
Release 1.1: functional ECO of both levels
==========================================

Release 1.1 changes two rules of the RTL: the walk cache keeps the way used
last in each of its 128 sets, and the spine sets the ``STATUS`` applied flag
at the end of a configuration update, one ``clk`` edge before the busy flag
clears. Both levels are patched on release 1.0's routed databases rather than
built again, so every cell that the change does not need keeps its place and
its wires.

How the patch is made
=====================

``make base`` builds release 1.0's flow of both levels into
``build/release-1.0`` from the 1.0 RTL, which the checkout keeps as
``rtl/release-1.0.diff``. The ECO stage of each level (``flow/eco_patch.py``
and ``flow/eco.tcl``, run by ``make eco-slice`` and ``make eco-top``) then:

#. compares the 1.0 and 1.1 synthesized netlists at every register's data and
   clock pin, every macro input and every output, over 4,096 random patterns
   from the registers, macros and ports by name, and takes the points whose
   function differs,
#. copies those points' cones from the 1.1 netlist into the routed 1.0
   database, down to nets that the 1.0 layout already carries with the same
   structure, and sweeps the cells left driving nothing,
#. places the patch at the mean of what each cell connects to and legalizes it
   with every start cell locked,
#. hangs each new clock gate on a copy of the buffer of its nearest leaf of
   the tree, and each new flop on the leaf itself, so that the tree is not
   built again, and gives new gates with more than eight flops a clock buffer,
#. stitches the new scan flops into one chain after the nearest scan flop,
   keeping the flops of one gated clock together, and takes ``scan_en`` from
   the nearest buffer of its tree,
#. routes again exactly the nets whose pins changed, and repairs timing with
   every start cell and every net of start cells alone held, then gives a hold
   end that the changed clock nets left under the margin one buffer.

The final stage, views and GDS then read the patched database.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ptw_slice``
     - ``chitral_ptw``
   * - compare points, changed
     - 25,327, 295
     - 8,912, 2
   * - registers added, removed
     - 147, 1 (``u_walk_cache.victim_toggle``)
     - 0, 0
   * - cells added by the patch, by its repair
     - 577, 21
     - 6, 0
   * - cells removed
     - 6
     - 1
   * - nets routed again
     - 698
     - 23
   * - router violations
     - 0
     - 0
   * - ECO stage wall time (``THREADS=4``)
     - 166 s
     - 66 s

The slice's changed points are ``u_walk_cache.result_way`` and the 147 new
registers (128 victim bits, the set and write-way pipeline and the early copy
of the victim bit). The top's are the applied flag's clock, which moves to a
new clock gate, and the busy flag's data. The new slice flops lengthen scan
chain 5 from 1,510 to 1,656; the other seven keep 1,509 or 1,510. The slice's
LEF equals release 1.0's (``make check-eco-lef``), and every input pin of its
timing views has release 1.0's capacitance.

Three rounds were needed
========================

The first whole sign-off of the patched slice failed three checks. The new
flops had plain brackets in their names where the database escapes them, so
sign-off's timer found 308 of their nets without parasitics and missed hold
by 1.5 ps on a scan step between two of them. Two new pipeline flops, each
alone on a copy of a leaf buffer, were clocked 73 ps before the mean of the
port registers, against a port-skew limit of 45 ps. Before that, the patch had
hung an AND gate on the ``rst_n`` port's own net, which raised the pin's
capacitance in the slice views from 2.9 to 18.1 fF; the top's reset driver
then missed setup by 33.8 ps in the flow's reports. The patch now takes port
loads behind the port buffer, escapes its names and puts new flops on the
leaf itself.

Timing in the flow's reports
============================

From the final stage's reports of each level (``build/LEVEL/final``, and
``build/release-1.0/LEVEL/final`` for 1.0), read by ``scripts/run_row.py`` on
the layouts of commit 9b395d0, which later commits rebuild byte for byte;
sign-off's figures are in the README and the Release 1.1 Notes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0
     - 1.1
     - Change
   * - slice setup, SS
     - +10.1 ps
     - +7.7 ps
     - -2.4 ps
   * - slice hold, FF
     - +7.6 ps
     - +6.9 ps
     - -0.7 ps
   * - slice cells (standard-cell area)
     - 57,216 (9,430.9 um2)
     - 57,808 (9,534.9 um2)
     - +592 (+1.1%)
   * - top setup, SS
     - +35.0 ps
     - +35.0 ps
     - 0
   * - top hold, FF
     - +13.4 ps
     - +12.5 ps
     - -0.9 ps
   * - top cells
     - 25,464
     - 25,469
     - +5

Worst setup path of 1.1
=======================

The worst setup path of the slice, alone and in the flat run of the whole
chip (own check ``flat-timing``, +7.7 ps at SS against release 1.0's +13.4 ps
flat and +10.1 ps in the slice's reports), is new logic of the patch: from a
way-0 head register of the walk cache (``data_way[0][63]``) through the
64-bit parity tree of the way (one XOR of the start netlist, then a full
adder and five XOR gates of the patch), the hit and the way choice (OR3,
AND2, OA21 and an INVx6 that drives 16 loads), and then an ``AND3x1`` that
drives nine loads at 160 ps of slew and a ``NAND2x1`` that drives eight at
152 ps, to the data pin of a victim bit (``g_used[7].used[12]``). The two
weak gates take 181 ps of the 821 ps of logic. The capture clock reaches the
victim bit 77 ps before the launch clock reaches the head register (651.5
against 728.8 ps), of which the common-path pessimism gives back 69.4 ps. The
routed repair, which sizes only cells of the patch, left them, since the
path's 7.7 ps is above its setup margin of 5 ps (``routed_setup_margin`` in
``flow/ptw_slice.tcl``). Release 1.0's worst flat
path is still met, so the loss of 5.7 ps flat is this one new path.
