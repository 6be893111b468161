=====================================================
Root-port links, clock balance and the slice abstract
=====================================================

After the first whole sign-off (commit 3ed1202) the top missed setup on the
root-port links of the north-row slices and on ``axi_araddr``: by 11.8 ps in the
flow, 2.7 ps at sign-off and 24.9 ps in flat timing (TNS -201 ps). Its
routing-rules check had also run out of time. Four causes were read from the
paths and the clock reports, and each got its own fix.

Causes
======

* **Pins far from the slice pins.** Each slice has its root-port pins within
  x = 2 to 42 um of its west corner, but the die's pins of the two ports of a
  column were spread over half a column each. The odd ports' links ran up to
  110 um along the spine to their slice pin (``rp1_cpl_page[14]``: die pin at
  x = 148.9 um, slice pin at 39.0 um).
* **Slices early against the spine.** The tree pads each column's branch from
  placement estimates, which priced the long trunk on the spine too slow. Once
  routed and extracted, the slices' registers stood 0, 18 and 36 ps ahead of
  the spine's mean in the west, middle and east columns. Every path from the
  spine or a port into a slice lost that much. The slices' own mean was also
  taken from their report with the SDC's clock driver, 7 ps more than in place,
  where a trunk buffer drives the pin.
* **Buffer chains.** Timing-driven placement and repair left chains of up to
  five small buffers on a link (BUFx2 and BUFx3, 130 ps on
  ``rp0_cpl_page[20]``), since no cell can stand over the south-row slices.
* **Abstract.** The slice's LEF carried 1,084,406 obstruction shapes, which the
  routing-rules check read six times over.

.. code-block:: text

   before, flat, func SS
   u_slice1/u_lookup.rp_cpl_page[14]$_DFFE_PP_/CLK        685.8  (launch, late)
   u_slice1/output558/Y (BUFx4)                             822.3
   wire25386, wire23540, load_slew23501 (BUFx2, at the pin)  931.2
   load_slew21339, load_slew16521, rebuffer9124 (BUFx3)     1059.1  (110 um along the spine)
   rp1_cpl_page[14]                                         1076.5  required 1051.6, slack -24.9

Fixes
=====

* The two ports of a column now share the span of the slice pins, the even one
  ending and the odd one starting at its middle (``flow/pins.tcl``), which keeps
  the pin order of the requirements and cuts the longest run along the spine
  to about 20 um.
* The routed stage measures each column on extracted wires and adds or takes
  out pad buffers at the branch end until its registers meet the spine's mean,
  then routes the changed nets (``flow/block_balance.tcl``). The slice's views
  report its mean arrival with no clock driver, and the tree balances to that.
* After global placement, the placer's buffers on each root-port link are
  taken off, and the link gets one BUFx12f in the spine's first row beside the
  slice pin (``flow/links.tcl``). Repair takes most of them off again: 99 of
  the 816 are left after placement and 62 in the final layout, and the other
  links are buffered by repair as before. A trial that held the 816 through
  the placement's repair (dont-touch) left the router with 307 violations at
  the south edge, where output links then dropped to M6 over the slices to
  reach their pins, and was not kept. The run of 9b249b3 changed this and the
  slices' mean together, so the table does not split their gains.
* The slice abstract keeps detailed obstructions only in a 2 um band along its
  pin edge and covers each layer with one rectangle elsewhere, leaving its M6
  supply pins open (``flow/abstract_obs.py``, 18,345 shapes).
* The clock trunk on the spine was built from SLVT buffers for a while, which
  lowered the insertion of the whole die by 49 ps at SS. It went back to LVT at
  commit a6ac18d: balanced at SS, the east columns, whose branches are mostly
  trunk, came 20 to 32 ps late at FF against the spine's LVT tree, and flat
  hold on the spine's outputs fell to -1.3 ps.

The slices' pass-through scan ports also get port buffers, which closes the
electrical miss on ``scan_out[7]``.

Results
=======

All figures at SS in functional mode for setup and at FF for hold. Sign-off
timing is ``signoff run --only slack,electrical,clocks`` on the top's layout.

.. list-table::
   :header-rows: 1

   * - Commit
     - Flow setup (ps)
     - Sign-off setup / hold (ps)
     - Flat setup / hold (ps)
     - Mean insertion SS / FF (ps)
   * - 3ed1202 (first sign-off)
     - -11.8
     - -2.7 / not read
     - -24.9 / +7.2
     - 650.5 / not read
   * - af772af (pins, balance, abstract)
     - +18.0
     - +37.3 / +9.8
     - +3.3 / +8.9
     - 634.8 / not read
   * - 9b249b3 (link buffers, in-place slice mean)
     - +15.8
     - +36.9 / +4.9
     - +20.1 / +5.9
     - 617.7 / 361.9
   * - ac7d431 (SLVT trunk)
     - +6.0
     - +37.1 / +11.5
     - +17.8 / +8.9
     - 569.2 / 333.6

At ac7d431 the port registers lie within +6.9 ps (SS) and +7.6 ps (FF) of the
mean, against sign-off's 30 ps. The routing-rules check passed in 288 s on the
layout of af772af, where it had not finished one tile in 30 minutes before. The
flow's own setup figure at ac7d431 (+6.0 ps on ``rp3_cpl_page[20]``) is read
through the slice's views; flat timing of the same layout gives +17.8 ps.

Later commits moved these figures: the slice's derived budgets (f2d0b67)
raised its own insertion from 323 to 375 ps, and with the LVT trunk and the
denser grid (a6ac18d) the top's flow reads +35.0 ps setup and +13.4 ps hold,
and flat timing +13.4 ps setup at SS and +7.0 ps hold at FF. The whole runs of
both levels on that layout are in the final sign-off record.
