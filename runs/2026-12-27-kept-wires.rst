Clock wires kept through the ECO, and repair on the extracted routing
====================================================================

This record covers the thirteenth pass and the trials ahead of it. We ran:

- reports on route-12: our clock and slew reports (``flow/reports/clock.tcl``, ``slew.tcl``) on
  signoff-11's routed database ``6_route.odb`` with an extraction of its own, at SS, TT and FF;
- fix-1: a session of our own on signoff-11's vt-7 database and eco-11's extraction that runs
  ``repair_design`` (margins 10%), setup repair (margin 5 ps) and hold repair (BUFx2 alone, margin
  5 ps) on the extracted wires, legalizes the changed cells, takes the wires off the changed nets
  alone and routes them on the kept wires of all others (8 threads);
- eco-14, fix-2, vt-10 and signoff-13: ``make signoff SIGNOFF_ARGS=--record`` of abbd04b in a
  fresh clone whose build folder is a copy of signoff-11's up to route-12 (every stamp up to the
  route equal by content, so make built the ECO and everything after it). A first attempt of the
  same run (6be191f) lost its ECO after a clean route: the route's report path had reached the
  router unsubstituted, and the stage stopped on the missing report (fixed in abbd04b).

What the ECO's route of the clock nets cost
-------------------------------------------

On route-12's own extraction our reports pass at every corner: the least SRAM clock advance at FF
is 53.0 ps (floor 45 ps), the worst slew inside the ``clk_core`` tree 58.3 ps at TT and 58.2 ps
at FF (limit 60 ps), 65.3 ps at SS (limit 87 ps). On signoff-11's final database, after eco-11's
route of every net with the clock nets among them, the same reports read 43.7 ps of advance at FF
and 81.3 ps of slew at TT (``clkbuf_1_0_0_clk_core/A``), and failed. The ECO changes no clock net
but the 15 that its clock edits touch (five split tree nets, the SRAM clock nets), so the other
6,101 clock nets now keep their wires and guides, and only signal nets are routed again.

eco-14 (the ECO of abbd04b on route-12), on the ECO's own extraction, against eco-11 (1e9ff71, the
same route-12):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-11
     - eco-14
   * - hold margin, hold buffers
     - 20 ps, 16,543 (stopped at the cap)
     - 10 ps, 2,467
   * - setup at SS after repair, on estimates
     - -18.5 ps
     - -18.5 ps
   * - setup at SS after the route
     - -130.7 ps, TNS -30.3 ns
     - -59.7 ps, TNS -6.23 ns
   * - hold after the route
     - -16.8 ps at FF (-0.31 ns), -6.9 ps at SS
     - -7.3 ps at FF (-0.08 ns), -9.6 ps at SS
   * - pins over electrical limits after the route
     - 152
     - 56
   * - detailed route
     - 2,721 s, 0 violations
     - 3,080 s, 1 attempt, 0 violations
   * - least SRAM clock advance at FF (our report)
     - 43.7 ps (on signoff-11's final database)
     - 51.3 ps (``plane[2].ingress.staging_odd``)
   * - worst tree slew at TT and FF (our report)
     - 81.3 and 80.8 ps
     - 58.4 and 56.4 ps
   * - clk_core registers at FF, min/mean/max
     - 294.4/319.0/363.2 ps (skew 68.8)
     - 279.1/304.4/336.1 ps (skew 57.0)

The detailed route on the kept clock wires ran to the end in its first attempt: no pin stopped it
(DRT-1231), where a route on the kept wires of every net had stopped in each of our earlier
trials.

Repair on the extracted routing
-------------------------------

The ECO repairs setup, hold and slew with the nets that it changes on placement estimates, and its
route moves them. The new stage ``flow/eco/fix.tcl`` (6_fix) repairs the same three on the ECO's
own extraction, where every unchanged net has its routed wire, legalizes what changed, takes the
wires off the changed nets alone and routes them on the kept wires of the others. It reads the
ECO's database and extraction; the vt stage reads its own.

fix-1 on signoff-11's database (vt-7, eco-11's extraction), up to the route: ``repair_design``
took the pins over their limits from 146 to 48 with 111 buffers; setup repair took setup at SS
from -61.1 to -31.7 ps (TNS -1.70 to -0.34 ns) by sizing, stopping on
``master[1].write_master.w_hold_gate.gate_copy2/ENA``; hold repair took FF from -16.8 to +5.0 ps
with 198 buffers. (That session read no placement estimate ahead of the SPEF, so the new nets were
timed by wire-load models, EST-0027; the stage now estimates first.) Its detailed route of the
681 changed nets stopped after 1,105 s, 12 minutes of them in pin access, on two untouched
scan-enable pins (DRT-1231: ``plane[1].ingress.port_data[203]$_DFF_P_/SE`` and
``completion.group_first[41]$_SDFF_PP0_/SE``); the session then stopped on its own escape of the
pin name. The stage's route (``route_on_kept_wires`` in ``flow/eco/common.tcl``) therefore takes
the wire off the net of each pin that such a stop names and routes again, up to 12 attempts, with
the access points of the first attempt (``-no_pin_access``) after the first.

fix-2 on eco-14 (figures on the ECO's extraction, changed nets on estimates):

- ``repair_design``: electrical misses 56 -> 25; setup at SS -59.7 -> -42.1 ps;
- setup repair: -42.1 -> -13.8 ps, TNS -4.16 -> -0.05 ns;
- hold repair: FF -7.3 -> +5.0 ps, SS -9.6 -> +5.1 ps;
- 257 cells added, 254 resized or moved, 1,110 nets changed, 853 wires taken off.

Its detailed route of the changed nets on the kept wires ran to the end in its first attempt (1,413
s, 0 violations, no pin stopped it), and on its own extraction fix-2 read setup -25.7 ps at SS (TNS
-0.97 ns), hold +0.2 ps at FF and +5.1 ps at SS, and 25 pins over their electrical limits. The
stage took 2,024 s and 32.5 GB at 12 threads.

Threshold-voltage swaps on fix-2
--------------------------------

vt-10 (abbd04b) reached +0.5 ps at SS with its setup swaps and then stopped on its own footprint
check: the swap move had taken ``coverage.held_id[19]$_DFFE_PP_`` from SDFHx3_ASAP7_75t_L to
SDFHx4_ASAP7_75t_R, a wider cell with the same Liberty footprint. 88d571b undoes such a swap;
vt-11 then read -1.1 ps on that one endpoint (we stopped the run). 8c84dd2 bars every flavour of
the wider cell after the undo and runs the swaps again, up to three rounds: vt-12 read +0.5 ps at
SS (TNS 0) after the second round, hold +0.2 ps at FF and +5.1 ps at SS (no hold swap; two
endpoints under the 2 ps target, ``plane[0].ingress.lk_offset[3]$_DFFE_PP_/SI`` at 0.2 ps and
``plane[1].ingress.port_data[236]$_DFF_P_/D`` at 1.6 ps), 24 pins over the slew limit after two
slew swaps; 27 cells swapped in all. These are the stage's figures on fix-2's extraction;
sign-off extracts on its own.

Slew on the routed wires
------------------------

After vt-12, 8 pins at SS and 24 at FF were over the slew limit on fix-2's extraction (our session
with the violator report, SS and FF apart), all on two scan-enable nets of clock-gate copies whose
drivers are BUFx16f at SL already: ``net7853`` (``load_slew7853``, an earlier stage's buffer, 38
loads: the SE pins of ``master[1].write_master``'s ``w_hold_gate`` and ``w_spare_gate`` copies and
ten flops; 35.5 fF of wire; 339.3 ps at SS against 320 ps) and ``net15914`` (``wire15914``, from
the ECO's repair, 88 loads, among them the SE pins of the ``fence.entry[*].entry_gate`` gates).
``repair_design`` run on the same database and extraction in our own session found 4 slew
violations elsewhere, inserted one buffer and left both nets as they were: it judges a net's slew
on its own estimate of the wire. The repair stage (125cc08) therefore splits, ahead of
``repair_design``, each net that has a pin over the limit on the extraction and is driven by a
buffer: a second buffer of the same cell on the driver's input net takes the farther half of the
loads (``flow/eco/split_slew.tcl``, the procedure of the ECO's clock-net split), the split nets lose
their wires and the database is extracted again. In our session of the stage up to
``repair_design`` on eco-14's database, the split took 3 nets (``net7853``, ``net15914`` and one
BUFx2 net of 10 loads) and the misses from 56 to 28, and ``repair_design`` then to 0 on its
estimates. It has not yet been routed.

signoff-13
----------

``make signoff SIGNOFF_ARGS=--record`` of 8c84dd2 in the same clone, after vt-12 (the ECO and the
repair stage as built by abbd04b; 128 minutes of sign-off). Not a clean checkout: the build folder
up to route-12 is signoff-11's. Verdict SIGNOFF OPEN: 26 checks pass (clocks 16 of 16, DRC, LVS,
the RTL proof, gate-level simulation, power and IR drop among them), slack and electrical open
under their rows. ``make signoff``'s table: build, cells-all, xcheck, scan-sim and reports PASS;
signoff-run FAIL (it passes on SIGNOFF PASS alone).

- Setup at SS -17.1 ps, TNS -0.09 ns on 14 endpoints, all ``wm1_wready`` (an input port, 500 ps
  of input delay) to the enables of ``master[1].write_master.w_hold_gate``'s copies, through
  cells at SL already; met at TT (+87.7 ps) and FF (+146.3 ps). Hold met at every corner: +1.9 ps
  at FF, +9.8 ps at TT, +5.1 ps at SS, in both modes.
- Our clock report: ``clk_core`` registers at SS 453.0 to 545.9 ps (mean 495.9, spread 92.9 ps),
  TT 341.8 to 412.2, FF 279.0 to 336.4 (spread 57.3 ps); least SRAM clock advance at FF 51.9 ps;
  tree slew at most 63.4 ps at SS (limit 87), 58.4 ps at TT and 56.4 ps at FF (limit 60), clock
  pins 40.4, 30.4 and 27.5 ps. All pass. Sign-off's clocks check: clock-pin slew 29.0 ps at TT;
  port registers within 41.3 ps of the mean at SS, 32.6 at TT and 27.7 at FF (0 of 6,235 over,
  against 47.2 ps).
- Electrical: 8 pins over the slew limit at SS and TT and 24 at FF, on the two scan-enable nets
  named above; no capacitance miss.
- DRC (kit deck, 154 of 768 windows) and LVS pass; static IR drop 1.37% VDD, 1.40% VSS; power at
  TT 200.5 mW; cell area 24,467 um2, utilization 56.1%; SLVT 11.4% synthesized, 11.3% final; 0
  banned instances in every netlist.

Why the flow read +0.5 ps where sign-off read -17.1 ps
------------------------------------------------------

The port budgets of the SDC count from the register nearest the mean clock arrival of the port
registers (``at_mean_arrival`` of the sign-off helper), which is chosen from the arrivals in
force when the SDC is read. Sign-off reads its extraction first and picked
``plane[1].ingress.buffer_data[944]`` (532.7 ps at SS). The ECO, repair and vt stages read the
SDC before any parasitics, so their reference was another register, and every input and output
budget moved with it. In our session on vt-12's database with the extraction read ahead of the
SDC (71e0426's ``load_routed_timing``) the worst setup is -16.8 ps at SS on the same endpoints
(TNS -87.2 ps), as sign-off reads it. The vt stage of 71e0426 on fix-2 (vt-13, our session) then
reaches -1.0 ps (TNS -1.4 ps), hold +1.4 ps at FF. The repair stage now reads its extraction the
same way, so its setup repair sees these paths too; it has not yet been run so.

Open
----

- The ECO still reads its SDC before its first extraction, so its own repairs see the other
  reference.
- The repair stage's slew split and the order of SPEF and SDC are in HEAD and have not had a full
  build; the next pass is a clean-clone ``make signoff`` of HEAD.
- The hand-off SDC (``flow/final/handoff_sdc.tcl``) chooses its reference register on placement
  wires: on signoff-13 it names ``master[1].write_master.w_hold_data[225]``, not the register that
  sign-off chose. Sign-off reads the flow's own SDC, so its verdict does not depend on it, but a
  parent that reads the hand-off SDC gets budgets from another register.

fix-3: the repair stage of 71e0426 on eco-14
--------------------------------------------

After signoff-13 we ran the repair stage of 71e0426 (the slew split, and the extraction read ahead
of the SDC) by hand on eco-14's database, in a folder of its own (12 threads, 2,712 s, 34.4 GB).
On the ECO's extraction with the new order it read setup -59.7 ps at SS and hold -6.9 ps at FF
to start. The slew split took 3 nets and the misses from 56 to 28, ``repair_design`` to 0; setup
repair reached -19.4 ps (TNS -0.11 ns; fix-2, which did not see the port paths as sign-off does,
had reached -13.8 ps); hold repair +5.1 ps at SS and FF. Its route of the 1,122 changed nets on
the kept wires ran to the end in one attempt (1,706 s, 0 violations), and on its own extraction
it read setup -23.1 ps at SS (TNS -0.94 ns), hold +2.2 ps at FF and +5.1 ps at SS, and **no pin
over an electrical limit** at SS or FF. No sign-off has run on it.

vt-14, the vt stage of 71e0426 on fix-3 (our session, 3 threads, 503 s): setup -23.1 -> -1.1 ps
after the first round of swaps (two swaps to another size undone), +0.1 ps (TNS 0) after the
second; hold +1.4 ps at FF and +5.1 ps at SS (one endpoint under the 2 ps target,
``plane[0].ingress.lk_offset[3]$_DFFE_PP_/SI`` at 1.4 ps); 0 pins over the slew limit; 25 cells
swapped. These are the stage's figures on fix-3's extraction, read as sign-off reads its SDC;
sign-off has not run on this database, and on signoff-13 its figure and ours (with the same order)
were 0.3 ps apart at the worst endpoint (-17.1 against -16.8 ps).
