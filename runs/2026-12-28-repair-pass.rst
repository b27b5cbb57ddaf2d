The repair stage on eco-15
==========================

eco-15's route left one router violation (M2 spacing between ``net7560`` and the context SRAM,
see "Mending eco-15's router violation"), and four mends did not clear it. From 8a7fad5 a mend
that leaves violations no longer stops the flow: the database with the fewest of them becomes
the stage's database, its report is kept as ``<stage>_open_violations.rpt``, and the sign-off's
routing check judges the layout. A round whose report equals the last one's ends the rounds.

In the clone of 5d4ea5e (build folder kept up to eco-15, every stamp up to the ECO's unchanged),
pulled to 8a7fad5, we ran ``MEND_ROUNDS=0 make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=14``. The ECO's mend ran no round and kept eco-15's database with its one
violation (530 s). The repair stage (fix-5) then ran on it for 10,978 s on 12 threads (peak
35,034 MB).

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Step of fix-5
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at SS
     - Hold TNS at SS
     - Hold WNS at FF
     - Hold TNS at FF
     - Electrical misses
   * - before (eco-15's extraction)
     - -125.7 ps
     - -17.62 ns
     - -0.4 ps
     - -0.0004 ns
     - -23.5 ps
     - -2.62 ns
     - 117
   * - after the clock and slew splits
     - -103.0 ps
     - -26.95 ns
     - -27.0 ps
     - -10.61 ns
     - -25.3 ps
     - -1.86 ns
     - 99
   * - after repair_design
     - -103.0 ps
     - -26.80 ns
     - -27.0 ps
     - -10.61 ns
     - -25.3 ps
     - -1.86 ns
     - 1
   * - after setup and hold repair (estimates for changed nets)
     - -22.2 ps
     - -0.19 ns
     - +5.1 ps
     - 0.0
     - +5.0 ps
     - 0.0
     - 1

The clock split (c9936b1) sized up 14 clock-gate drivers from ICGx1 to ICGx2 and split one
tree net, ``clknet_1_1_0_clk_core_regs`` (a BUFx12 driving two tree buffers, 77.5 ps at SS),
by moving one of its two loads to a new buffer. The slew split took 3 signal nets. Hold at SS
went from -0.4 ps on one endpoint to -27.0 ps and -10.61 ns across these splits. Hold repair then
found 1,496 endpoints and inserted 778 hold buffers (1,164 cells added in the stage, 529 resized
or moved, 3,515 nets changed and 2,295 wires taken off).

Route
-----

The route of the changed nets on the kept wires of all others took four attempts:

::

    [ERROR DRT-1231] Pin registers.plane_counters\[1\].drop_counters\[3\].drops_counter.count\[12\]$_SDFFE_PN0P_/SE does not have access point
    detailed route, attempt 1: stopped (DRT-1231), 1918 s
    [ERROR DRT-1231] Pin plane\[1\].ingress.buffer_data\[806\]$_DFF_P_/SI does not have access point
    detailed route, attempt 2: stopped (DRT-1231), 2341 s
    [ERROR DRT-1231] Pin master\[2\].write_master.wdata\[171\]$_DFF_P_/D does not have access point
    detailed route, attempt 3: stopped (DRT-1231), 2297 s
    detailed route, attempt 4: done, 2558 s
    unrouted signal nets: 0, router violations: 9720, route attempts: 4

Attempts 2 to 4 began at about 21,000 violations and fell to about 10,000 after the first
iteration. Attempt 4 reached 9,721 in its fourth iteration and stayed at 9,720 through the 64th.
The violations are 4,695 shorts, 3,093 end-of-line keep-out, 726 metal spacing, 537 cut spacing,
495 end-of-line spacing, 134 cut shorts and 40 rechecks, 2,862 of them on M2 and 3,131 on M3.
They lie mostly in the west, between x 40 and 80 um and y 140 and 200 um, where the read data of
plane 1's staging SRAMs leaves the macros, and between x 140 and 160 um beside the context SRAM.
The first one in the report is typical: an M2 short at (48.98, 153.85) um between ``_092677_``,
a new net driven by a repair buffer, and ``plane[1].ingress.staging_even.rdata[45]``, whose loads
now include the hold buffer ``hold19168``.

On its extraction fix-5 read setup -50.0 ps at SS (TNS -2.38 ns), hold +13.5 ps at SS and
-3.1 ps at FF, and 3 electrical misses, figures of a layout with shorts that we do not count.

Our reading of the route, not checked further: the 778 hold buffers went in among the kept
wires of the two crowded regions, and the router could not make room there.

Probe of the tree changes
-------------------------

To find which change moved hold, we ran the first steps of the repair stage on eco-15's database
and extraction in sessions of our own (2 threads), each time with the changed nets' wires taken
off and the database extracted again, as the stage does:

.. list-table::
   :header-rows: 1

   * - Tree change on eco-15
     - Nets changed
     - Hold WNS at SS
     - Hold TNS at SS
     - Setup TNS at SS
   * - none (eco-15's extraction)
     - 0
     - -0.4 ps
     - -0.0004 ns
     - -17.62 ns
   * - the 14 clock gates sized up, ``clknet_1_1_0_clk_core_regs`` left alone
     - 48
     - -0.5 ps
     - -0.0005 ns
     - -17.61 ns
   * - as above, then ``clknet_1_1_0_clk_core_regs`` split (the stage's own change)
     - 51
     - -27.0 ps
     - -10.60 ns
     - -27.09 ns
   * - the 14 clock gates sized up and ``clkbuf_1_1_0_clk_core_regs`` sized from BUFx12 to
       BUFx24 instead of split
     - 50
     - -25.5 ps
     - -9.35 ns
     - -25.76 ns

The clock-gate sizing moves nothing. Any change to the level-1 tree net moves hold by about
25 ps on thousands of endpoints, whether it splits the net (its half of the tree clocks later)
or sizes its driver up. We did not separate the change itself from its side effect: the changed
net and the level-0 net that feeds both halves lose their routed wires and are timed on
placement estimates until the route. Either way, a change to a top-level tree net moves the
latency of half of the registers against the other half, and hold repair then works against
that skew with hundreds of buffers.

The next attempt has to keep the two halves of the tree balanced. It can change both level-1
buffers alike, or leave the top levels alone and accept their slew. Both mean running the repair
stage again (about three hours). We did not commit a change to the tree mend in this session,
because the sizing variant above is no better than the split.

fix-5's mend started with ``MEND_ROUNDS=0`` and would have kept the 9,720 violations. We stopped
the run there. From the next commit a mend keeps at most 10 violations (``MEND_OPEN_LIMIT``) and
fails the stage beyond that. ``make mend-fail`` has a case that shows it (23 s for all three
cases on route-13's database).

Sign-off without the repair stage
---------------------------------

With the repair stage out of reach, we signed the layout that the flow gives without it:
``MEND_ROUNDS=0 make signoff VT_FROM=6_eco SIGNOFF_ARGS=--record SIGNOFF_CORES=14`` in the same
clone, pulled to e071e93 (the bench of f77efa9 included; no stage input changed). The vt stage
(vt-15) swapped 809 cells on eco-15's database in 959 s: setup at SS from -125.7 to -56.3 ps,
hold at FF from -23.5 to -20.0 ps (272 hold swaps, 289 endpoints left under 2 ps) and pins over
the slew limit from 109 to 81.

.. list-table::
   :header-rows: 1

   * - Check in signoff-14
     - Result
   * - setup
     - -56.3 ps at SS, TNS -1.83 ns on 177 endpoints (``context_lookup.ctxw_pred_id[1]`` to
       ``completion.waiting[148]``); met at TT and FF
   * - hold
     - -20.1 ps at FF on 216 endpoints (TNS -1.71 ns), -7.0 ps at TT on 25, both from
       ``ctx_data[106]`` to ``context_lookup.write_word[106]``; met at SS
   * - slew
     - 81 pins over at SS (worst ``_178502_/A``, 594.7 ps against 320 ps), 11 at TT, 8 at FF
   * - our clock-slew report
     - 12 tree pins over 60 ps at SS (worst 83.4 ps at ``clkbuf_0_plane[0].ingress.egress_clk/A``),
       2 at TT and 2 at FF (72.1 and 70.2 ps at ``clkbuf_2_2_0_clk_core_regs/A``)
   * - our clock report
     - passes at every corner; skew 105.5 ps at SS, SRAM clock advance 56.8 ps at FF (at least 45)
   * - drc, lvs, ir, power, bench, mutants, gatesim, rtl, equiv, parasitics
     - pass

The run ended after 3 hours 37 minutes with SIGNOFF FAIL: 24 checks pass, and routing, slack,
clocks and electrical fail. Clocks fails on port skew at SS: 6 of 6,236 port registers lie more
than 47.15 ps from the mean clock arrival (worst ``plane[0].ingress.ev_beats_in``, 49.2 ps).
Routing fails on one marker, eco-15's M2 spacing between ``net7560`` and the context SRAM at
(136.392, 190.269) um. The verdict is FAIL rather than OPEN because the pending list that the run
read still held signoff-13's rows; ``signoff/pending`` now carries a row for each miss. We did
not run the sign-off again with it.
