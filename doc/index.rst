===========
Chitral-PTW
===========

Chitral-PTW is the hashed page-table walker and translation cache of a server
I/O hub. Six slices, one for each x16 root-port group, translate I/O virtual
pages through their own TLBs and table walkers, and a spine shares one AXI4
read master, the invalidation broadcast and the software registers among them.
It is built in ASAP7 at 1.1 GHz.

* `Specification <specification.html>`_ describes the design.
* `Interface <interface.html>`_ lists the ports and registers and what you can
  see at them.
* `Integration Notes <integration.html>`_ say what the surrounding chip must
  provide.
* `Floorplan and Clocking <floorplan.html>`_ derives the physical plan and the
  port budgets.
* `Power <power.html>`_ gives the power of both levels at full load, idle and
  one busy slice, with the activity behind each figure.
* `Verification Plan <verification.html>`_ lists the testbench runs and the
  checks.
* `Design Review <design_review.html>`_ lists the faults found in the plan and
  how each is covered.
* `Release 1.0 Notes <release-1.0.html>`_, `Release 1.1 Notes
  <release-1.1.html>`_, `Release 1.2 Notes <release-1.2.html>`_ and `Release
  1.3 Notes <release-1.3.html>`_ give the state of each release, named by its
  commit.
