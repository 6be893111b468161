=============================
Chitral-PTW Integration Notes
=============================

Chitral-PTW sits between the hub's six root-port groups and the memory fabric.
It has one AXI4 read master toward the fabric, one request and completion
interface for each root-port group, and a simple register port for software.
These notes say what the surrounding chip must provide. The ports themselves
are listed in the Interface document.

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
spine. Root port ``i``'s pins lie on the south edge within its slice's column,
in port order with ``rp0`` westmost. The AXI4 pins lie on the north edge above
the spine's read units, and the register port, the scan ports, the clocks and
the resets on the west edge. The Floorplan and Clocking document gives the
sizes.

The slice is delivered as an abstract (LEF and timing views) and placed six
times.

Clocks and resets
=================

Drive ``clk`` and ``reg_clk`` from unrelated sources or treat them as
asynchronous, and keep ``rst_n`` and ``reg_rst_n`` low for at least the lengths
given in the Specification, section Resets. Either reset may be asserted alone
at any time. Both may be released in any order.

Scan
====

Chitral-PTW has 52 scan chains, each with its own ``scan_in`` and ``scan_out``
pin. Bits ``8i+7:8i`` carry the eight chains of slice ``i``, bits 50:48 the
spine's ``clk`` chains and bit 51 the spine's ``reg_clk`` chain. Shift at up to
100 MHz with ``scan_en`` and ``test_mode`` both high. ``test_mode`` must stay
high during capture as well, so that the tester controls both resets from the
pins. Only shift is timed, so capture runs at the shift clock.
