Power grid for the Pad crossings
================================

The top feeds the block only where its Pad straps cross our M9 straps (``power.sources``), and
there the routed grid of signoff-1 read 3.75% on VDD and 3.91% on VSS, over the 3% of the
specification. This run reworks the grid in ``flow/pdn/pdn.tcl`` so that the worst static drop
stays well below 3% on both rails at the same source assumption.

Cause
-----

Sign-off gives M8 and M9 0.4 ohm a square, the same as M6. At 10.8 um (M8) and 21.6 um (M9) per
net, 1.6 um wide, those two layers carried most of the drop, and the four coverage register files
in the east (20 mW in a 25 um column) were 10.8 um from the nearest M9 strap of each net. The east
edge was fed through M6 alone on VSS beyond x = 222.96 um, and the west edge on VDD before
x = 16.16 um.

The grid also had a fault of its own. The SRAM grid's 2 um halo cut the core M5 straps 5 nm short
of the VDD rail just above each staging SRAM, so pdngen dropped the M2 to M5 stacks there::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (18.8520 um, 68.3150 um) for VDD

There were 56 such warnings, at y = 68.315, 135.275, 225.995 and 292.955 um, across the full width
of both SRAMs of each plane tile. Each of these rails then had no stack for 43.2 um above each
SRAM, and the cells in the middle were fed over 21.6 um of M1 and M2 from either side. The clock
root of plane 1 at (34, 226), which read 18.1 mV on the routed grid even with M8 and M9 ideal,
sits on one of these rails.

Change
------

* M8 runs over every M6 strap of its net (5.4 um pitch per net instead of 10.8), so the M6 to M8
  stacks double from 4,256 to 8,622. They keep the x positions of the M5 straps, so the M7 tracks
  that they take are the same as before.
* M9 has the same 5.4 um pitch per net (43 straps per net instead of 11), 1.6 um wide with 1.1 um
  spacing, as M8 already had. Each net has an M9 strap within 6 um of both core edges.
* The SRAM grid's halo is 1.8 um. The stacks above the staging SRAMs are back, and no PDN-0195
  warning between M2 and M5 remains.

The Pad straps keep their places (every 50 um per rail, VDD from 17.75 um and VSS from 42.75 um
above the south edge), and they now cross 43 M9 straps of each net instead of 11, so
``power.sources`` has 258 points per net. ``flow/pdn/sources.py --toml`` prints that table from the
grid database. On the previous grid it gives exactly the 66 points per net that stood there.

Method
------

Each grid was built from a copy of the floorplan (``2_floorplan.odb`` of the main build of
6aee2bc's flow) with ``pdn.tcl`` and ``stacks.py`` as ``make pdn`` runs them. Its supply wires and
pins were then copied onto that build's ``4_place.odb`` in place of the old grid. Copying the old
grid the same way gave exactly the figures of the placed database itself.

``flow/pdn/ir_drop.tcl`` (``make ir-estimate``) ran ``analyze_power_grid`` at TT and 0.7 V, with the
setRC resistances of the kit, 0.01 kohm/um (0.4 ohm a square) on M8 and M9, 5 mW on each of the 14
SRAMs, and a source file of 1.6 um squares at the Pad crossings. Data inputs toggled at 0.5 a
cycle, resets, scan and test inputs were held (``scan_en`` and ``test_mode`` at 0 by case
analysis), and OpenSTA propagated the rest. The placed design has no signal wires, so switching
power rests on placement estimates.

The power is not that of the record "Static drop on the routed grid". This method gives 182 mW
at placement (70 mW of it the SRAMs) against the 112 mW of the routed netlist, so its drops run
higher. On the present grid it reads 4.37% and 4.53%, against 3.75% and 3.91% on the routed grid,
and the worst points are the same coverage register files.

Results
-------

Placement of 6aee2bc's flow, 182 mW, worst node drop from the solver:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - Average (VDD, VSS)
   * - Present (M8 10.8 um, M9 21.6 um, halo 2 um)
     - 4.37% (30.6 mV)
     - 4.53% (31.7 mV)
     - 10.0 mV, 10.2 mV
   * - M9 at 10.8 um
     - 3.25% (22.8 mV)
     - 3.20% (22.4 mV)
     - 6.3 mV, 5.8 mV
   * - M8 at 5.4 um
     - 2.63% (18.4 mV)
     - 2.50% (17.5 mV)
     - 5.2 mV, 5.7 mV
   * - M8 at 5.4 um, M9 at 10.8 um
     - 2.47% (17.3 mV)
     - 1.80% (12.6 mV)
     - 3.3 mV, 3.2 mV
   * - M8 and M9 at 5.4 um
     - 2.39% (16.8 mV)
     - 1.42% (9.9 mV)
     - 2.1 mV, 2.1 mV
   * - M8 at 5.4 um, M9 at 10.8 um, halo 1.8 um
     - 1.87% (13.1 mV)
     - 1.80% (12.6 mV)
     - 3.3 mV, 3.2 mV
   * - M8 and M9 at 5.4 um, halo 1.8 um (adopted)
     - 1.42% (9.9 mV)
     - 1.42% (9.9 mV)
     - 2.1 mV, 2.1 mV

Once M8 is dense, the worst VDD point of every grid with the 2 um halo is a group of wire
buffers at (93, 68) on the rail above plane 3's staging SRAMs, and the halo alone removes it. On
the adopted grid the worst points are the coverage register files on both rails::

    Net              : VDD
    Average IR drop  : 2.05e-03 V
    Worstcase IR drop: 9.94e-03 V
    Percentage drop  : 1.42 %

The next VDD points are cells at (113, 289) and (103, 304), 8.8 mV, in the north band, which lies
43 um beyond the last VDD Pad strap.

With the clock tree
-------------------

The same analysis on that build's ``5_cts.odb``, with propagated clocks, gave 256 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - Average (VDD, VSS)
   * - Present
     - 4.95% (34.6 mV)
     - 5.39% (37.7 mV)
     - 13.6 mV, 14.2 mV
   * - Adopted
     - 2.31% (16.2 mV)
     - 1.82% (12.8 mV)
     - 3.0 mV, 3.1 mV

On the present grid, plane 1's clock root buffers at (35, 226) read 33.7 mV, as high as the
coverage register files. On the adopted grid the worst VDD point is a leaf clock buffer and its
neighbours at (112, 202), at the west end of a row beside plane 1's east staging SRAM. The first
VDD M5 strap east of the SRAM is 4.3 um away, so that is local rail drop below M5. The coverage
register files read 10.5 mV there.

Routing and rules
-----------------

The global route of the placed design (``flow/place/congestion.tcl``) had no overflow on either
grid. M7 lost 0.2% of its resources to the added stacks (2,021,390 to 2,016,744), and the
wirelength moved from 1,857,468 to 1,854,008 um. The grid and corridor items of the layout checks
pass on the new grid. The M7 corridor keeps 828 of its 938 tracks free as before, and the block has
86 M9 supply pin shapes.

The grid alone (no cells) was streamed from DEF with the kit's layer map, layers M5 and above, and
the kit's KLayout deck ran on it (a scratch copy at one thread, otherwise unchanged). Both grids
gave the same two classes and nothing else, one marker on every V5 and every V7 cut (V5.M6.AUX.2
and V7.M8.AUX.2, which want the metal above a cut exactly as wide as the cut, so no strap meets
them). No marker fell on M8, M9 or V8.

Not checked
-----------

* The drop on a routed database and at sign-off, with the workload's own activity. The grid change
  reruns placement and every later stage.
* The layers below M5 in the deck, and the grid together with the cells' layout.
* Current density, and the drop in the top's Pad straps and V9 arrays, which adds to ours. The
  sources are ideal.
* The hand-off views. The LEF abstract now has 86 M9 pin shapes, and the top's V9 arrays must
  follow the 258 points per net.
* The SRAM figures are estimates, since the macros' Liberty is typical only.
