Static drop on the routed grid
==============================

Sign-off could not judge power or drop in signoff-1, because the final netlist had no port buses.
So we measured the routed grid ourselves. The database is ``6_final.odb`` of signoff-1 (commit
f1186b1), with signoff-1's TT parasitics. OpenROAD's ``analyze_power_grid`` ran at TT and 0.7 V,
with 5 mW on each of the 14 SRAM macros. Every layer got the kit's resistance per square, and M8
and M9 got 0.4 ohm per square (``set_layer_rc -resistance 0.01``) because the kit gives them none.
The script was a scratch copy and is not in the repository.

Supply sources
--------------

The block's supply pins are its M9 straps. They are 1.6 um wide and 21.6 um apart for each net,
with VDD from x = 16.16 um and VSS from x = 5.36 um, and they run the full core height. The block
uses M8 and M9 over its whole area, so the top can reach these pins only from the kit's Pad layer
through V9. We assume that the top runs horizontal Pad straps across the block, one VDD and one
VSS strap every 50 um (25 um apart), and places a V9 array on every M9 strap of its net that it
crosses. The first VDD strap is 17.75 um and the first VSS strap 42.75 um above the block's south
edge. The block's drop is measured from these crossings (66 for each net), each held at the
nominal supply. The drop in the top's Pad straps and bumps adds to the block's, and the two
together must stay within the specification's 3% per rail. The sign-off configuration gives the
same points as ``power.sources``.

Activity
--------

The workload's own activity could not be put on this netlist, since its names differ from those of
the netlist that the testbench can drive. Every data input toggled at 0.5 per cycle, which is what
the workload run drives with four saturated planes and random pass-through data. Resets, scan and
test inputs were held. OpenSTA propagated the rest. The total was 112 mW, of which 70 mW are the
SRAMs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - VDD worst
     - VSS worst
     - Average (VDD, VSS)
   * - Grid as routed
     - 3.75% (26.2 mV)
     - 3.91% (27.4 mV)
     - 6.2 mV, 6.9 mV
   * - M8 and M9 at half their resistance
     - 2.98% (20.8 mV)
     - 2.99% (20.9 mV)
     - 3.7 mV, 4.3 mV
   * - M8, M9 and V8 without resistance
     - 2.59% (18.1 mV)
     - 2.21% (15.5 mV)
     - 0.9 mV, 0.9 mV

The grid misses 3% on both rails at the assumed sources. The placement estimate of 1.86% (VDD)
and 1.76% (VSS) fed the grid over the whole length of every M9 strap, which the top cannot do.

From the solver's report of the routed case::

    Net              : VSS
    Total power      : 1.12e-01 W
    Worstcase IR drop: 2.74e-02 V
    Percentage drop  : 3.91 %

Where the drop comes from
-------------------------

Most of the average drop is in M8 and M9. With those two layers ideal, the average fell from
6.2 mV to 0.9 mV. The worst points are the four coverage register files in the east region. Each
draws 5 mW on 234 um2, so the four of them put 20 mW into a column about 25 um wide near
x = 200 um. The cells next to them read 13 to 16 mV, and the macros' own pins 18 to 27 mV. The
east edge is also weak on VSS. The last VSS M9 strap and the ends of the VSS M8 straps lie at
x = 222.96 um, so the 13.7 um strip east of them is fed through M6 alone (16.4 mV at x = 232 um
against 12.8 mV at x = 220 um). The west edge is the same for VDD, whose first strap is at
x = 16.16 um.

With M8 and M9 ideal, 18.1 mV on VDD remains around the root buffer of plane 1's port clock
(x = 34 um, y = 226 um, between two staging SRAMs), and 15.5 mV on VSS at the east edge. These
lie below M8 and are local.

Proposed change
---------------

We propose M9 straps at 10.8 um for each net instead of 21.6 um in ``flow/pdn/pdn.tcl`` (same
1.6 um width and 4.0 um offset, 3.8 um spacing, which puts a strap of each net within 9 um of both
edges). M9 carries power only, so this costs no signal track, and the top's Pad straps then cross
twice as many pins. The M8 straps end at the outermost M9 strap of their net, so they then reach
the edges too. Halving the resistance of both M8 and M9 gave 2.98% on VDD and 2.99% on VSS. The
M9 change alone halves only M9, so it gives less, and even the combined figure leaves nothing for
the top. So the change is needed but is not enough alone. Wider M8 straps, and denser M6 to M8
stacks over the coverage register files and at the edges, are the next steps. We have not tried
them.

A grid change reruns every stage after the grid: placement, both clock tree stages, routing and
the final stage, about 90 minutes at 8 threads (routing alone 48 minutes at 12 threads and 29 GB),
and then a sign-off run of about 93 minutes. Nothing below M8 should move, because placement and
routing do not use M8 or M9.

Sign-off on a netlist with port buses
-------------------------------------

The netlist with port buses has reached placement so far. Sign-off's power and ir ran on that
``4_place.odb`` with a scratch configuration. Yosys first refused the exported netlist::

    ERROR: Cannot add cell `\scan_en_fanout1' because a signal with the same name was already
    created at .../layout/final.v:711.7-711.22!

The final stage renames such nets, and placement does not. On a copy with the same rename (273
nets), the workload ran on the placed netlist and passed (``BENCH PASS``), counting activity from
4,000 to 12,000 ns. Both checks then stopped at extraction, because a placed database has no
wires::

    [WARNING RCX-0107] Nothing is extracted out of 143004 nets!
    error run: extraction found no routed net

Power and ir can only run on a routed database with port buses.

Not checked
-----------

* The drop at the workload's own activity. The 112 mW rests on propagated activity. The
  workload's activity from the placed netlist gave 4.03 W, almost all of it flop internal power,
  because that netlist has no clock tree and the clock pins see the slew of one unbuffered net.
  We did not use it.
* The window of 4,000 to 12,000 ns assumes that start-up ends within 1.17 us. The testbench does
  not print the time at which its counted window opens.
* Current density, and the DRC of any grid change.
* The SRAM figures are estimates, since the macros' Liberty is typical only.
