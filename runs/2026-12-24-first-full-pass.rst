First full pass to GDS
======================

The netlist of synth-3 (RTL of de958d8) went through every stage for the first time: scan
stitching in placement, the clock tree with gate balancing and the SRAM clock advance, hold and
setup repair, global and detailed routing, fill and the GDS, and then ``make signoff``. The
stages ran at 8 threads, routing at 12.

Placement with the chains (place-5)
-----------------------------------

``make place`` with the chains stitched after global placement (commit 3ee19e3) met setup at
SS with ideal clocks, as place-3 did: WNS 0.0 ps, 148,210 instances, 52% utilization, 498 s.
The chains hold 4,318 and 4,319 flops (0 to 6) and 216 (7); ``make scan-sim`` on the placed
netlist passed, and its spoiled copy failed with 1,032 wrong bits.

Clock tree (cts-1)
------------------

The first tree showed three faults before any repair, each read from the paths and arrivals:

- The tree builder clocked the gated groups from -44 to +63 ps around the median register at SS,
  so the gate balancing step was added (48 BUFx4 ahead of 32 gates, then -12 to +58 ps).
- Timed from the port with a plain ``-clock``, ``scan_en`` missed hold by the whole insertion
  delay (-594 ps) once the tree was built. It now counts from the mean clock arrival, and its
  setup at the core period is left out in the flow (it is held constant in both sign-off modes).
- The first SRAM hookup took the first net that was early enough, and one macro came out
  111 ps ahead at FF; its write data then missed setup by 300 ps. The hookup now keeps each macro
  between 55 and 80 ps ahead where it can.

With those, the stage gave (``build/pnr/5_cts.json``, commit db416ae, 982 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion delay, ``clk_core`` registers, min / mean / max
     - 296 / 331 / 391 ps at FF, 499 / 570 / 646 ps at SS (estimated wires)
   * - SRAM advance at FF
     - 54.8 to 96.7 ps at the stage, at least 67.9 ps in the clock report
   * - Hold buffers (BUFx2)
     - 16,158, and the repair stopped with RSZ-0064 (hold WNS -132.2 ps, TNS -48.2 ns)
   * - Setup after a bounded repair (200 moves)
     - WNS -96.0 ps, TNS -11.3 ns
   * - Instances, utilization
     - 168,812, 55%

The worst setup paths end on clock-gate enables. A gate's clock pin is reached about 215 ps
before the registers that launch its enable::

    Startpoint: plane[1].ingress.chunk_lookup[0]$_SDFFE_PN0P_
    Endpoint: plane[1].ingress.read_buffer[1].entry[1].entry_gate.gate
              (rising clock gating-check end-point clocked by clk_core)
                          607.0  607.0   clock network delay (propagated)
                          392.8 1335.8   clock network delay (propagated)
                          -79.9 1228.0   library setup time
                                 -96.0   slack (VIOLATED)

The worst hold misses are input ports (``wm*_bid``, ``wm*_bresp``, ``fence_req_data``), whose
registers are clocked about 60 ps after the mean arrival at SS, and the repair left them with a
single buffer.

Routing (route-1)
-----------------

Global route of the tree database (commit 0a374b2, 12 threads) ended with no overflow on any
layer, 2,021,143 um of wire and 163,081 nets, in 385 s::

    Total          9196971       2966023           32.25%             0 /  0 /  0

On global-route wires setup was WNS -197.2 ps, TNS -97.3 ns and hold -166.6 ps. A first try
repaired hold inside an incremental global route, and made about 40 moves a minute against 5,552
endpoints, so it was stopped and the stage now routes without repair. Detailed routing took
2,453 s and 29 GB and ended with no violation and no unrouted net::

    [INFO DRT-0199]   Number of violations = 0.
    unrouted signal nets: 0

The final stage filled the rows (208,026 fill and decap cells), renamed the 277 ``scan_en``
fanout nets that shared their buffer's name, and streamed a GDS of 1,819,662 signal vias and
166,090 grid vias that the check found equal to the database's.

Sign-off (signoff-1)
--------------------

``make signoff SIGNOFF_ARGS=--record`` on commit f1186b1, in the working tree with the stage
databases of the runs above, took 93 minutes for the sign-off command and gave::

    SIGNOFF FAIL wpe (not signed off): 9 passed; failed: size, equiv, structure, crossings,
    placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, record; open:
    gatesim, rtl, power, ir, slack, clocks, electrical; not applicable: frozen

Each of the fourteen failed checks failed on one item alone: a row of the pending list, written
before routing, under which nothing failed any more. The list was then rewritten to the open
checks. Its own rows:

.. list-table::
   :header-rows: 1

   * - Row
     - Result
   * - build (final stage, GDS, hand-off SDCs)
     - pass
   * - ``cells-all``
     - pass: 0 banned in all five netlists, SLVT 11.2% synthesized, 10.7% final
   * - ``xcheck``
     - pass
   * - ``scan-sim``
     - pass on the final netlist, all eight chains
   * - ``reports``
     - fail: clock slew (170.2 ps at register clock pins at TT against 60 ps), and utilization,
       which counted the decap cells as logic (91.7%). The script now leaves decaps out as it does
       fillers, and gives 55.5% on the same database.

The sign-off command's misses, each a row of ``signoff/pending``:

- ``slack``: setup at SS -251.9 ps, TNS -144.5 ns on 2,732 endpoints
  (``context_lookup.adm_valid`` to ``completion.holder_check_epoch[1]`` is the worst); hold at FF
  -133.5 ps on 5,233 endpoints, at SS -171.4 ps, worst on the scan hop from
  ``plane[2].ingress.port_register[1].user[23]`` to ``register_crossing.core_access_addr[15]/SI``.
- ``electrical``: the single tie cell that ``hilomap -singleton`` leaves drives every constant
  input, with 5.5 ns of slew on 1,695 pins at SS.
- ``gatesim``, ``power``, ``ir``: the netlists have no port buses, since synthesis runs
  ``splitnets -ports``. A trial synthesis without it kept the buses, and the bench's runs all
  passed on that netlist (``signoff run --only gatesim`` on a copy of the configuration).
- ``rtl``: 488 flops lost their register names in synthesis, so 7,239 of 29,992 registers are
  not proved against the RTL.

Equivalence of the final netlist with the synthesized one, structure, crossings, placement,
macros, grid, DRC (68,104 markers in the 16 rules that stock blocks break too, not judged) and
LVS passed.

What follows
------------

In the order of the next pass: keep the port buses and give every register its name in
synthesis; a tie cell per load group (``repair_tie_fanout``); a port buffer for ``clk_core``,
SRAM clock buffers at their tap and smaller leaf clusters for the clock slew; clock gates
placed deeper in the tree, or their enables registered a cycle earlier, for the gate checks;
and hold repair on routed parasitics as an ECO.

With the rewritten list, ``signoff run --only`` of the fourteen checks that had failed on stale
rows (``build/signoff/confirm``, same databases, commit b653e8e) passed thirteen of them, every
item, and gave antenna N/A (the kit has no antenna rules).
