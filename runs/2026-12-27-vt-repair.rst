Slew and hold by threshold swaps, and what the ECO's route costs
================================================================

This record covers the eleventh pass and the reads and trials around it. We ran:

- signoff-11: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 1e9ff71 with an empty
  build folder (place-17, cts-22, route-12, eco-11, vt-7); 1e9ff71 carries the tree stage's SRAM
  advance target of 50 ps (ae96d3c), tried before only through the tree stage (cts-21);
- reads of signoff-10's databases (eco-10, vt-6 and the sign-off's reports): the slew misses by
  driver and net, the worst paths after the ECO's route, and the nets on them in the route
  stage's and the ECO's extractions;
- a session of our own that runs the ECO script of 5dadd0a on signoff-10's routed database up to
  its legalization, without the route, and prints the figures after hold repair and after
  legalization;
- vt-8: the threshold-voltage stage of 8a77548 on eco-10's database and extraction (3 threads, in a
  folder of its own);
- eco-12 and eco-13, the ECO script up to its legalization in sessions of our own: eco-12 is
  5dadd0a's script on route-11, eco-13 the same script with a hold margin of 10 ps for 20 and a
  second ``repair_design`` after hold repair, on route-12 (neither routed nor committed);
- signoff-12: ``make signoff SIGNOFF_ARGS=--record`` of 7eb0379 (the vt stage above, with its fix
  for macros and ports) in a fresh clone whose build folder is a copy of signoff-11's up to eco-11
  (every stamp up to the ECO equal, so make built the vt stage and everything after it again).

What the ECO's route costs
--------------------------

On signoff-10 the ECO's setup repair reached -26.4 ps at SS on its estimates and its route of every
net gave -107.3 ps. Our session of the same script up to the route read -26.4 ps after setup
repair, -26.4 ps after hold repair (16,551 buffers, stopped at the cap, RSZ-0060; hold at FF -3.6 ps
on the estimates) and -26.4 ps after legalization, so the repairs and the legalization lose
nothing on the estimates: all of the 81 ps comes with the route.

After the route the worst endpoints are a class that is not among the twenty worst before it:
``completion.pending[76]`` (-107.3 ps) and the other ``completion.pending`` bits, launched from
``context_lookup.ctxw_valid``. Its output net ``_018963_`` (a flop at L driving 3 loads, 32 um east
of it at y = 172 um, across the context SRAM at x 119.7 to 136.4 um) read 7.2 fF in the route
stage's extraction and 20.2 fF in the ECO's, with the same pins at the same places: the net was
not changed by any repair. Others read the same way:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - route-11's extraction
     - eco-10's extraction
   * - ``_018963_`` (``context_lookup.ctxw_valid``, SDFHx1 at L)
     - 7.2 fF
     - 20.2 fF
   * - ``_018967_`` (``context_lookup.ctxw_epoch``, SDFHx1 at L)
     - 13.7 fF
     - 26.2 fF
   * - ``_042809_`` (``_159264_``, AO21x1 at R, 85 um to its load)
     - 12.7 fF
     - 21.3 fF
   * - ``port_buffer_3729_net4004`` (``_160451_``, INVx1 at R)
     - 15.3 fF
     - 21.9 fF

The ECO's first global route, ahead of the repairs, reads the route stage's usage (33.08%), and the
detailed route's total wire grows by 2.5% (1,770,537 to 1,814,946 um), so the cost lies in a few
regions, not over the die. Our reading, not proved by a trial: nets over the context SRAM, where
M4 is blocked and M5 half taken by the macro's straps, lose their tracks there to the nets of the
24,513 new cells (16,551 of them hold buffers) when the incremental global route after the repairs
routes those nets and rips up what overflows, and then go round the macro. The
slew misses at sign-off are the same class. Of signoff-10's 66 pins at SS (our session on its
final database and our reports' extraction), 23 are on nets driven by an SDFHx1 flop at L (the
fastest flavour that a flop may take) and 4 by an SDFHx2 at R; 19 on combinational x1 drivers at R
(AO21x1, INVx1, AND3x1); 8 on two nets whose drivers are at SL already (one BUFx2 with 11 loads and
30.3 fF of wire, one AND3x1); and 12 on one scan-enable net of clock-gate copies (``wire16018``, a
BUFx16f at R driving 63 pins, whose wire makes the slew: 33.6 ps at the driver, up to 329.7 ps at
the far pins).

Slew and hold by threshold swaps
--------------------------------

A swap between R, L and SL keeps the footprint and the pins, so no wire changes. The stage now
goes on after its setup swaps (``flow/eco/vt_fix.tcl``): a pin over the slew limit gets a faster
driver (R or L to SL for a combinational cell; R to L for a flop, latch or clock gate, which the
approved list bars from SL), undone where a hold slack through the driver falls under 2 ps; then a
hold endpoint under 2 ps gets slower cells on its data path (SL to L, L to R), the launching
register last, where the setup slack through the cell stays over 20 ps. After ``replace_cell`` the
timer's store of worst slacks read -1196.4 ps at SS, where ``report_checks`` in the same session
and a new session on the written database read -51.1 ps, so the closing figures are taken after
a full delay update.

.. list-table::
   :header-rows: 1

   * - eco-10's database and extraction
     - vt-6 (signoff-10)
     - vt-8 (8a77548)
   * - setup at SS, WNS and TNS
     - -51.1 ps, -0.64 ns
     - -51.1 ps, -0.64 ns
   * - hold at FF, WNS and TNS
     - -4.8 ps, -0.011 ns
     - +1.4 ps, 0
   * - pins over the slew limit (SS and FF read together)
     - 66
     - 43
   * - swaps
     - 380
     - 407 (15 drivers for slew, 12 for hold)

A new session of our own on vt-8's written database read the same four figures. The 43 pins left
are the flop-driven nets, the scan-enable net and two SL drivers: only a buffer and a new route
clear them. The hold endpoint left nearest is ``plane[3].ingress.port_data[183]`` at +1.4 ps.

signoff-11
----------

The first clean-clone pass of the SRAM advance target of 50 ps. The tree stage read better than
any before it: cts-22 -30.6 ps and -1.36 ns at SS (cts-20, target 55 ps: -55.0 ps and -3.08 ns).
route-12 read -66.5 ps on its global route and -138.2 ps and -39.7 ns extracted (route-11:
-188.6 ps, -43.2 ns), hold at FF -24.0 ps (route-11: -27.5 ps). The ECO's setup repair reached
-18.5 ps on its estimates and its route of every net gave -130.7 ps (TNS -30.3 ns); its hold repair
stopped at its cap, 16,543 buffers, at -12.5 ps on its estimates, and the route left hold at FF at
-16.8 ps. The threshold-voltage stage (vt-7, the setup swaps alone) took setup to -61.1 ps.

Verdict: SIGNOFF OPEN, 26 checks pass (clocks 16 of 16 among them), slack and electrical open under
their rows. ``make signoff`` summary: build, cells-all, xcheck and scan-sim PASS; reports FAIL;
signoff-run FAIL (the row passes on SIGNOFF PASS alone). Our reports fail on two figures that the
ECO's route moved:

- the SRAM clock advance at FF: 43.7 ps at ``plane[2].ingress.staging_odd.memory`` against our
  floor of 45 ps; the ECO measured 55.8 ps on the route stage's wires and added no stage;
- the clock-tree slew at TT and FF: 3 pins over 60 ps, worst 81.3 ps at TT at
  ``clkbuf_1_0_0_clk_core/A`` (84.6 ps at SS against 87 ps passes); signoff-10's worst was
  61.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (5dadd0a)
     - signoff-11 (1e9ff71)
   * - setup at SS
     - -51.1 ps, -1.07 ns, 157 endpoints
     - -61.1 ps, -1.57 ns, 84 endpoints
   * - hold at FF, TT, SS
     - -4.8 ps (5), +4.9, +2.4
     - -16.8 ps (123), -12.9 (18), -6.9 (13)
   * - pins over the slew limit at SS, TT, FF
     - 66, 9, 12
     - 137, 36, 42
   * - port-register window at SS, TT, FF (sign-off)
     - 41.7, 35.5, 33.0 ps
     - 45.4, 37.7, 33.2 ps
   * - ``clk_core`` registers at SS
     - 468.2 to 555.7 ps, spread 87.5
     - 474.8 to 576.9 ps, spread 102.1
   * - least SRAM advance at FF (our report)
     - 68.3 ps
     - 43.7 ps
   * - IR drop VDD, VSS; power at TT
     - 1.37%, 1.40%; 201.3 mW
     - 1.37%, 1.40%; 201.2 mW
   * - SLVT share, final netlist
     - 10.1%
     - 10.4%

So the gain at the tree stage and the route stage did not survive the ECO: its route of every net,
clock nets included, moves the tree (slew, spread, SRAM advance) and the long data nets, and its
hold repair at a 20 ps margin stops at the buffer cap before the worst endpoints are repaired.
eco-13 on route-12 (a margin of 10 ps) needed 2,467 hold buffers, reached +10.0 ps at FF on its
estimates without the cap, and left 13 electrical misses after hold repair, which a second
``repair_design`` cleared with 11 buffers; setup stayed at -18.5 ps. It was not routed.

signoff-12
----------

signoff-12 runs the vt stage of 7eb0379 on eco-11. Its threshold-voltage stage (vt-9) read, in its
own session: setup at SS -61.1 ps unchanged, slew misses 146 to 114 (20 drivers swapped), hold at
FF -16.8 to -16.2 ps and its TNS -313.9 to -98.9 ps (72 swaps; 48 endpoints left under 2 ps, where
the path's cells were at R already or the setup slack through them was under 20 ps).

Verdict of signoff-12: SIGNOFF OPEN, 26 checks pass, slack and electrical open under their rows;
``make signoff`` summary as signoff-11's (reports FAIL on the same two figures, which the vt stage
does not touch). Against signoff-11: setup unchanged (-61.1 ps, -1.57 ns); hold at FF -16.2 ps on
90 endpoints (TNS -0.34 ns) for -16.8 ps on 123 (-0.55 ns), at TT -8.3 ps on 9 for -12.9 ps on 18,
at SS -4.1 ps on 10 for -6.9 ps on 13; slew pins 106, 36 and 41 at SS, TT and FF for 137, 36 and
42; SLVT 10.4% final.
