===========================================
Last whole sign-off run of each level
===========================================

Both levels ran on the layouts that commit 2c7eb31 builds (the slice's last
change was commit f2d0b67, the top's commit a6ac18d), the slice first, since
the top takes each slice's power from the slice's run. Both ran with
``--record``, which wrote ``runs/signoff.csv``; a run with ``--release`` refuses
``--record``, so no release run was made (see the README).

Slice
=====

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 200 s
   PASS  slack        36 of 36 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1672 s
         note: the deck ran on 47 of the die's 234 windows; --seed draws others
   PASS  power        3 of 3 items passed, 2036 s
   PASS  ir           2 of 2 items passed, 2325 s
   PASS  mutants      2 of 2 items passed, 2574 s
   PASS  clocks       10 of 10 items passed, 2651 s
   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack is +19.2 ps at SS and hold +7.1 ps at FF. The static drop is
0.456% (3.19 mV) on VDD and 0.449% on VSS against 0.6%, at the run's 61.5 mW
(an estimate, with the SRAMs at the specification's figures). Mutants: 26 of
30 caught (86.7%) and 16 of 20 in the control set (80%); mutant 20 survives.
Coverage is 99.6% of lines and 99.3% of branches. The workload's load window
(5,154 to 7,881 ns) accepts 968 lookups per kcycle with 96% of the walkers in
use. DRC ran on 47 of the die's 234 windows, as sign-off samples a large die.

Top
===

.. code-block:: text

   PASS  slack        36 of 36 items passed, 200 s
   FAIL  lvs          1 of 3 items passed, 375 s
         fail gds/cells: 6 cells differ between the GDS and the database: u_slice1 (ptw_slice)
         is not at its place in the GDS, ...
   PASS  ir           2 of 2 items passed, 1035 s
   OPEN  mutants      0 of 2 items passed, 1794 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         fail control: 60 % (at least 70), 12 of 20 caught
   FAIL  drc          2 of 50 items passed, 2285 s
   SIGNOFF FAIL chitral_ptw (not signed off): 27 passed; failed: drc, lvs; open: mutants

LVS and DRC failed on the GDS, not on the layout. The GDS merge had taken the
slice's LEF by a path relative to the build folder, which KLayout reads from
the DEF's folder, so it made the slice an empty macro of no size and placed
the three mirrored slices 120.96 um too low, over the spine, where the first
markers of the failing rules lie (the markers were not all placed by hand). The merge now makes every path absolute and
stops on a missing file (commit cdd0f1d). The slice's GDS, rebuilt by that
change with only its time stamps different, was put back byte for byte, so
that the top's ``levels`` check still finds the GDS of the slice's run. On the
mended top GDS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 346 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2765 s
         note: the deck ran on 319 of the die's 1595 windows; --seed draws others

Setup slack is +36.7 ps at SS and hold +10.1 ps at FF, with 680.7 ps of clock
latency, 22.5 ps of skew and 11.9 ps of port-register skew. The static drop
is 1.11% (7.79 mV) on VDD at slice 4 and 1.10% on VSS at slice 1, against
1.8%, at 375.5 mW of which 368.8 mW is the six slices at their own run's power
(an estimate). Coverage is 99.7% of lines and 99.2% of branches. The top's
mutants stay open: the survivors and their causes are in ``signoff/pending``.

Not run: a whole run of the top after the GDS fix, and a ``--release`` run of
either level.

