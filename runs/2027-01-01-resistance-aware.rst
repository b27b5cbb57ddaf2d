Resistance-aware global route and repair on its wires
=====================================================

The build folder was gone again, so the layout was built from an empty build folder in a fresh
checkout of f5da77f: synth-12, place-21 and cts-26 (``make cts``), then route-16 (the route stage
of f5da77f, stopped in its detailed route) and route-17 (the route stage of d3c5ea0). Stages ran
on 3 threads and routes on 12, as pinned in the Makefile; our trials ran in sessions of their own
on copies of cts-26's database.

Rebuild
-------

synth-12, place-21 and cts-26 gave the figures of synth-11, place-20 and cts-25 (133,053 cells;
38,272 um2 and -0.2 ps; 39,787 um2, -34.3 ps and -1.39 ns, hold +0.7 ps). Synthesis took 352 s,
placement 758 s and the clock tree 1,958 s.

Why the routes differed
-----------------------

route-16's global route read setup -252.0 ps at SS (TNS -71.2 ns) and hold -21.7 ps at FF on its
own wires, route-13's figures exactly. A trial of the same global route on three threads gave the
same figures, so the thread count does not move it. The worst path runs from
``context_lookup.ctxw_pred_id[2]`` to ``completion.waiting[142]``: on placement estimates it
meets its limit, and on global-route wires one net on it, ``net7412`` (a BUFx16f at (126, 200) um
driving 32 loads, most of them ``completion.predecessor`` registers between (139, 127) and
(149, 156) um), takes about 250 ps. Its global route is 194 guides, nearly all on M2 and M3, the
kit's most resistive signal layers. The figure of a route therefore follows which long nets the
global router leaves on the lower layers, and route-13, route-14 and route-15 differed there
(which input differed between them was not traced).

Trials on cts-26's database
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial (session of our own)
     - Setup at SS
     - Hold at FF
     - Electrical misses
     - Time
   * - plain global route (3 threads)
     - -252.0 ps, TNS -71.2 ns
     - -21.7 ps
     - 1,354
     - 477 s
   * - repair_design on global-route parasitics directly (``estimate_parasitics -global_routing``)
     - -
     - -
     - -
     - no progress line after 20 minutes; stopped
   * - the same repairs on the global-route parasitics written as SPEF, changed nets on placement
       estimates: after repair_design
     - -107.6 ps, TNS -20.53 ns
     - -22.6 ps
     - 16
     - 85 s
   * - then setup repair (20 ps margin) and hold repair (10 ps margin)
     - -3.6 ps, TNS -0.01 ns
     - +10.0 ps
     - -
     - 1,028 s
   * - then the incremental global route of the 13,266 changed nets
     - -91.4 ps, TNS -6.52 ns
     - +6.8 ps
     - 24
     - 157 s (with legalization)
   * - resistance-aware global route (``-resistance_aware``, one thread)
     - -39.0 ps, TNS -3.88 ns
     - -7.6 ps
     - 1,355
     - 1,333 s

Read back from the SPEF, the plain global route's parasitics gave -240.0 ps (TNS -60.55 ns) where
the estimate in memory had given -252.0 ps, so the repairs see the global-route wires to within
about 12 ps on the worst path.

The ``global_route`` command sets the router's resistance-aware mode from its own flags at every
call, the incremental calls too, so the stage gives the flag to each call.

route-17
--------

The route stage of d3c5ea0 makes the resistance-aware global route and then two rounds of
repair on its wires: the global-route parasitics written as SPEF, repair_design, setup repair to
a margin of 20 ps and hold repair to 10 ps, legalization of the changed cells and an incremental
resistance-aware global route of the changed nets.

.. list-table::
   :header-rows: 1

   * - Step of route-17
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Electrical misses
   * - resistance-aware global route (1,037 s)
     - -39.0 ps, TNS -3.88 ns
     - -5.3 ps
     - -7.6 ps
     - 1,355
   * - round 1 on the SPEF, after setup and hold repair
     - -10.0 ps, TNS -0.06 ns
     - +10.5 ps
     - +10.0 ps
     - -
   * - round 1, incremental route of 8,414 changed nets (2,899 cells added, 1,196 resized or moved)
     - -14.7 ps, TNS -0.59 ns
     - +9.5 ps
     - +0.5 ps
     - 0
   * - round 2 on the SPEF, after setup and hold repair
     - -5.3 ps, TNS -0.04 ns
     - +10.5 ps
     - +10.0 ps
     - -
   * - round 2, incremental route of 407 changed nets (61 cells added, 115 resized or moved)
     - -10.7 ps, TNS -0.10 ns
     - +9.5 ps
     - +9.9 ps
     - 0

The global route and both rounds took 2,313 s and 6,975 MB.

The detailed route then took 5,468 s on 12 threads (54,254 violations after the first iteration,
10,239 after the second, 0 at the end), the stage 7,817 s and 32,513 MB. ``make eco-clock``
extracted it (849 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15 (plain global route, no repair on it)
     - route-17
   * - setup at SS on global-route wires, before any repair there
     - -67.8 ps, TNS -15.7 ns
     - -39.0 ps, TNS -3.88 ns
   * - setup at SS on global-route wires, after the two rounds
     - -
     - -10.7 ps, TNS -0.10 ns
   * - setup at SS on the extraction
     - -111.3 ps, TNS -31.91 ns
     - -51.4 ps, TNS -6.61 ns
   * - hold at SS on the extraction
     - -23.4 ps
     - -6.1 ps, TNS -0.01 ns
   * - hold at FF on the extraction
     - -19.2 ps, TNS -4.40 ns
     - -5.1 ps, TNS -0.01 ns
   * - electrical misses on the extraction
     - 1,525
     - 87
   * - detailed route
     - 6,010 s
     - 5,468 s

From global-route wires to the extraction route-17 lost 40.7 ps of setup at SS on the worst
endpoint and 6.5 ns of TNS, so a setup margin of 20 ps on global-route wires falls short of what
the detailed route takes; hold moved by 15.0 ps at FF. The clock edits changed 3 clock nets
(one heavy tree net split) and left setup as it was and hold at FF at -6.5 ps (TNS -0.03 ns).

Where the detailed route moved setup
------------------------------------

In a session of our own (2 threads) on route-17's database, the global-route estimate from its
guides read -10.8 ps at SS (the stage's own -10.7 ps) and the extraction -51.4 ps. Over every
tenth signal net (15,391 nets) the extraction's wire capacitance summed to 1.003 times the
estimate's; nets estimated above 3 fF came out 6 to 7% higher, and nets below 1 fF 32% lower. The
worst endpoint on the extraction, ``completion.check_onehot[176]`` from
``context_lookup.adm_imm_flag``, reads +21.4 ps on the estimate and -51.4 ps on the extraction:
the net of ``_133299_`` (a BUFx2 driving 10 loads) has 23.6 fF on the estimate and 33.2 fF on the
extraction, its slew goes from 189.7 to 266.3 ps and the buffer and the gate after it take 44.1 ps
more, and the launching register's net (12.7 against 16.8 fF) 6.8 ps more. So the estimate is
right on the whole and wrong on single long nets of high fanout, and the worst paths are where it
is low: a flat scale of the layer values would not move them apart from the rest.

An ECO on kept wires after route-17 (trial)
-------------------------------------------

With route-17's misses that small, we tried the ECO's repairs with a route of the changed nets
alone on the kept wires of all others (the close stage's route, ``route_on_kept_wires``), in a
session of our own on 12 threads on the clock edits' database and extraction: the clock edits'
cells counted as changed, a pin of each of the 3 nets without wires disconnected and connected
again after ``global_route -start_incremental`` so that the incremental global route takes them,
the nets estimated and the extraction read again (without that, repair_design stopped with
EST-0104, inconsistent parasitics state, in our first try), port buffers, repair_design, setup
repair to 10 ps, hold repair to 5 ps, repair_design, legalization and the route. Read with the
SDC after the extraction, as the ECO reads it, route-17 with its clock edits is at -51.4 ps of
setup at SS, hold -18.2 ps at SS (TNS -0.11 ns) and -14.1 ps at FF (TNS -0.15 ns).

.. list-table::
   :header-rows: 1

   * - Step of the trial
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Electrical misses
   * - the clock edits' extraction
     - -51.4 ps, TNS -6.53 ns
     - -18.2 ps
     - -14.1 ps
     - 87
   * - after setup repair
     - -1.0 ps, TNS -0.001 ns
     - -18.2 ps
     - -14.1 ps
     - -
   * - after hold repair
     - -1.0 ps
     - +6.2 ps
     - +5.0 ps
     - 0

It added 727 cells and resized or moved 332; 2,169 nets changed and 1,441 wires came off, against
4,789 cells added and 13,385 nets changed by eco-18 on route-15. The route then stopped with
DRT-1231 on a scan-enable pin that nothing had touched in each attempt: ``fence.entry_qp[197]``
(attempt 1, 1,180 s with pin access), ``fence.entry_qp[517]`` (579 s) and
``completion.msg_full[183]`` (838 s), each net's wire taken off before the next attempt.

Attempt 4 (579 to 2,029 s per attempt, after the three stops above) got past the first
iteration: 15,557 router violations after it, 7,831 after the second, 7,592 at 90% of the third,
and then stopped with DRT-1231 on the scan input of ``completion.predecessor[1058]``, a pin that
nothing had touched. We stopped the trial there. The violations fell by 3% in the third iteration,
the way fix-5's had stalled at 9,720, so a route of about 2,000 changed nets on the kept wires of
this layout does not end clean either, and each stop on an untouched scan pin costs 10 to 34
minutes. The ECO therefore keeps its route of every signal net. What blocks the untouched scan
pins (the same stops came on an unchanged database, route-5's trial on route-7) was not found;
all four are pins of SDFHx1_ASAP7_75t_L registers (the scan enable, a 1.04 by 0.17 um M1 shape,
three times, and the scan input once), read from route-17's database in a session of our own.

What follows for the flow
-------------------------

- The resistance-aware global route and the repair on its wires halve the setup miss that the
  ECO starts from and nearly remove the hold and electrical misses (route-17 against route-15).
- The detailed route still takes 40.7 ps of setup at SS from the global-route figure, mostly on
  single long nets of high fanout whose extracted capacitance exceeds the estimate.
- No ECO, repair, vt or final stage has run on route-17; the ECO of this flow routes every signal
  net again (d3c5ea0); that route took 3,079 s on eco-17 and 3,481 s on fix-7.
