Rebuild with the tree mend ahead of the repairs
===============================================

The build folder of the earlier sessions was gone again, so the layout was built from an empty
build folder in a fresh clone of 74f0bd2: ``make route`` (synth-11, place-20, cts-25, route-15),
then, pulled to 3284863, ``make vt`` (eco-18, fix-8, vt-18). Stages ran on 3 threads and routes
on 12, as pinned in the Makefile.

What changed in the repair stage
--------------------------------

fix-7 sized its tree drivers after its setup and hold repairs. On its own figures that mend moved
hold at FF from +5.0 to -1.1 ps and setup at SS from -24.1 to -28.5 ps, and no repair came after
it. Its route of every signal net then moved setup at SS by 25.3 ps and hold at FF by 10.6 ps,
against repair margins of 5 ps. From 0b7f201 the repair stage sizes the tree drivers first, on the
extraction in force (a size keeps the net's pins, so its extracted values stay), and its setup and
hold repairs aim 15 ps above the limit.

From 3284863 a last stage, ``make close`` (``flow/eco/close.tcl``), can follow the vt stage: a
bounded setup and hold repair on its database and a route of the nets that it changes on the kept
wires of all others. It had not run when this record was written.

Rebuild
-------

synth-11, place-20 and cts-25 gave the figures of synth-10, place-19 and cts-24 (133,053 cells;
38,272 um2 and -0.2 ps; 39,787 um2, -34.3 ps and -1.39 ns, hold +0.7 ps). The route again did
not repeat the earlier routes on the same inputs and thread counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
     - route-15
   * - setup at SS on global-route wires
     - -252.0 ps, TNS -71.2 ns
     - -148.5 ps, TNS -40.5 ns
     - -67.8 ps, TNS -15.7 ns
   * - hold on global-route wires
     - -21.7 ps
     - -29.5 ps
     - -14.5 ps
   * - detailed route
     - 6,698 s, 0 violations
     - 2,784 s, 0 violations
     - 6,010 s, 0 violations (56,528 after the first iteration)
   * - setup at SS on the extraction at the ECO's start
     - -322.1 ps
     - -199.7 ps, TNS -68.39 ns
     - -111.3 ps, TNS -31.91 ns

eco-18
------

.. list-table::
   :header-rows: 1

   * - Step of eco-18
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Electrical misses
   * - route-15's extraction, clock session
     - -111.3 ps, TNS -31.91 ns
     - -23.4 ps
     - -19.2 ps, TNS -4.40 ns
     - 1,525
   * - clock edits' extraction, repair session (SDC read after it)
     - -119.7 ps, TNS -26.39 ns
     - -31.1 ps
     - -25.7 ps, TNS -10.03 ns
     -
   * - after setup repair (changed nets on estimates)
     - -14.8 ps, TNS -0.05 ns
     - -31.1 ps
     - -25.7 ps
     -
   * - after hold repair
     - -14.8 ps
     - +14.0 ps
     - +10.0 ps
     - 43

eco-18 added 4,789 cells and resized or moved 1,727; 13,385 nets changed. The full global route
had given 83,101 of the 148,501 unchanged nets other guides than route-15's detailed route
followed; they were given back.

Where the pass ended
--------------------

The session ended while eco-18's detailed route was still iterating (1 router violation at the
last reading of its log). The build folder of that clone did not come back with the next
session, so eco-18 has no routed database, extraction or figures after its repairs, and fix-8,
vt-18 and the close stage did not run. The figures above are the last that the logs gave; the
next pass starts again from an empty build folder.
