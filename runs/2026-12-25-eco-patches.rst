The ECO's patches, its guides, the SRAM delay stages and the port buffers
=========================================================================

This record covers eco-5, vt-1 and signoff-6: the ECO stage of 1403de7 run again on route-5 (the
route stage of the fifth pass, 64493dd), a new stage of threshold-voltage swaps on its result
(d6c9767 and 474fe38), and ``make signoff`` on that; and place-9, cts-9, place-10 and cts-10, the
next pass's placement and clock stages (3058db0 and 297409d), run in a build of their own up to
the clock tree.

Why eco-4's routing failed DRC
------------------------------

signoff-5's DRC found 38,105 V1.M2.EN.2 markers (enclosure of V1 by M2 on one side) and new
markers of M3.S.6, M2.S.6, M4.S.3, M4.S.4 and V1.S.3 on eco-4's GDS, none of which route-4 had.
The first marker, at (151.57, 189.15), lies on net ``_019930_``, whose wire in the final DEF ends
``VIA23 ( * 189153 ) VIA23 VIA12``: a V2 and a V1 stacked on one point, with no M2 beyond the two
vias' pads. A DEF of route-5's database (``write_def``, our session) routes the same net the same
way but ends it with ``NEW M2 ( 151569 189153 ) RECT ( 0 -9 23 9 )``, the router's patch that
widens the M2 pad. Counted over the DEFs:

.. list-table::
   :header-rows: 1

   * - Database
     - patch shapes (``RECT`` in the DEF)
     - V2 on V1 at one point
   * - route-4 (final DEF of signoff-4)
     - 260,644
     - 0 (unordered wires)
   * - route-5
     - 260,632
     - 0 (unordered wires)
   * - eco-3
     - 14
     - 63,509
   * - eco-4 (final DEF of signoff-5)
     - 14
     - 63,668
   * - route-5 after ``extract_parasitics`` in the same session
     - 14
     -

OpenRCX orders the wires of the database that it extracts, and the ordered wires have lost the
patches. The ECO extracted in its own session after the detailed route and then wrote the
database, so every patch was gone from eco-3 and eco-4. The stage now writes its database first
and extracts the copy in a session of its own (``flow/eco/extract.tcl``); both extractions before
the route run that way too.

Routing only the changed nets
-----------------------------

eco-1 had found the router unable to route the changed nets alone on the kept wires (2.6 million
violations at 30% of the first iteration). That stage had extracted in its own session first, so
its kept wires had no patches. Two trials of ours on route-5's database, read fresh (8 threads,
the wires of the 668 nets of every 800th cell taken off, the route stage's guides kept):

* With the wires of those nets alone off, the router stopped at 40% of its first iteration with
  ``[ERROR DRT-1231] Pin plane\[2\].ingress.buffer_data\[604\]$_DFF_P_/SE does not have access
  point``; that pin's net (``scan_en_fanout125``) had kept its wire.
* With the 258 scan-enable nets' wires off as well, the first iteration ended with 3,738
  violations and the second with 169 (against 40,386 and 8,212 for route-5's full route), and the
  third stopped with DRT-1231 on ``plane\[3\].ingress.buffer_data\[607\]$_DFF_P_/SI``, again a pin
  of a net that had kept its wire.

Why the router had no access point for those pins was not read. The stage therefore still takes
every wire off, but the global route is incremental: it follows the stage's edits from the start
(``global_route -start_incremental``) and gives new guides only to the changed nets (7,464 routed),
while every other net keeps the route stage's guides. eco-3 and eco-4 had run a full global route
and took new guides for every net, and the worst setup path of each came from a net that its new
route made longer.

SRAM delay stages and port buffers
----------------------------------

The trim of the SRAM advance put each BUFx4 delay stage between the macro's BUFx16f and its clock
pins, so the BUFx4 drove the pins: on eco-4 108.8 ps of slew at ``sram_clock_delay_4/Y`` and
82.8 ps at ``coverage.bank[0]``'s clock pins at TT, and one stage took that macro's advance at FF
from 76.9 to 36.4 ps on the trim's own estimate, under the 45 ps of our clock report.
``flow/eco/sram_stages.tcl`` turns each chain round, so that the stages drive the BUFx16f's input
and the BUFx16f drives the pins again. The ECO turns the tree stage's stages before its first
extraction and its own after the trim. On eco-5 the trim gave two stages again
(``completion.record_memory`` 84.8 ps ahead at FF, ``coverage.bank[0]`` 76.9 ps), and with the
stages ahead of their buffers the estimate left every macro between 55.8 and 74.2 ps ahead at FF.

Sign-off wants a buffer or pad at each port that switches, and placement inserts none. The ECO
now gives each input port outside the clocks whose net reaches anything but a buffer a BUFx4
beside its pin (``buffer_input_ports``): 25 on eco-5 (``cmpl_ready``, seven ``ctx_data`` bits,
``ctx_valid``, ``fence_rel_ready``, four ``tdata`` bits, both resets, ``test_mode`` and the write
masters' ready inputs).

eco-5
-----

``make eco`` of 1403de7 on route-5 (12 threads, 63 minutes, 46 of them in the detailed route,
32.5 GB). A first start of the same stage, of 3e4540d, which would have routed the changed nets
on the kept wires, was stopped by hand during its setup repair, once the second trial above had
stopped with DRT-1231. From the stage's log, shortened:

::

    before: setup_wns_ss_ps -336.2 setup_tns_ss_ps -88350.4 hold_wns_ss_ps -37.5 hold_wns_ff_ps -27.5, electrical misses 1620
    clock net split: 10 nets (eco-4: 11)
    repair_design: 1264 slew violations, 676 resized, 1551 buffers in 992 nets
    after setup repair: setup_wns_ss_ps -50.3 setup_tns_ss_ps -535.9 hold_wns_ss_ps -35.9 hold_wns_ff_ps -37.5
    hold: 2138 endpoints, 1053 hold buffers
    cells added: 3785, resized or moved: 2134
    nets changed: 12256, wires taken off: 155502
    incremental global route: 7464 nets, 209508 um, 5.26% of the resources in demand
    detailed route: 41397, 8244, 6091, 122, 16, 5, 5 and 0 violations at the end of its passes
    after: setup_wns_ss_ps -290.1 setup_tns_ss_ps -45201.1 hold_wns_ss_ps -26.7 hold_tns_ss_ps -106.0
           hold_wns_ff_ps -24.5 hold_tns_ff_ps -469.8, electrical misses 79

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own extraction, SS and FF)
     - eco-4 (751064a)
     - eco-5 (1403de7)
   * - Setup WNS, TNS at SS after the route
     - -250.6 ps, -19.3 ns
     - -290.1 ps, -45.2 ns
   * - Hold WNS, TNS at SS
     - +1.7 ps, 0
     - -26.7 ps, -0.11 ns
   * - Hold WNS, TNS at FF
     - -26.0 ps, -4.52 ns
     - -24.5 ps, -0.47 ns
   * - Electrical misses (slew, capacitance, fanout)
     - 139
     - 79
   * - Patch shapes in the final DEF
     - 14
     - 267,240

The setup paths that eco-4's new guides had lengthened (``plane[2].ingress.send_upper_ones[3]``
at -250.6 ps, ``send_upper[24]`` at -201.5 ps) are out of eco-5's ten worst. The completion
unit's check flags got worse instead: ``completion.holder_check_epoch[1]`` went from -170.6 ps on
eco-4 to -290.1 ps. Its path (our session on eco-5's database and SPEF, SS alone) starts at
``context_lookup.adm_valid`` (clock at 516.3 ps) and ends in the east (449.4 ps, with 25.3 ps of
reconvergence credit); on the way, ``wire13335``, a BUFx16f that repair_design put on the net,
drives 50.0 fF and 10 loads, and the next cell, ``_119776_`` (NAND2x2), shows 200.2 ps, most of it
the wire to its input. The incremental global route saw only the changed nets: its demand was the
7,464 nets it routed (5.26% of the resources), so the changed nets' guides took no account of the
other nets' wires, and the repair's new long nets are among them. Whether ``wire13335``'s net is
one that the router then took round a crowded region was not read.

A full global route at the start of the stage does not help: on route-5's database it routed no
net (every net had its wire), and with every wire taken off first it gave other guides to 92,246
of the 155,587 nets (our session, 4 threads: 2,042,328 um against the route stage's 2,051,783 um),
so the route stage's guides cannot be had again that way.

Threshold-voltage swaps on the routed database (vt-1)
-----------------------------------------------------

A cell of another threshold flavour (R, L, SL) has the same footprint and pins, so a swap on the
routed database needs no new routing. On eco-5's database and SPEF, ``repair_timing -setup
-sequence vt_swap -match_cell_footprint`` (our trial, 3 threads) made 726 swaps in 109 s. Its first
start crashed inside the global router's callback (``grt::GRouteDbCbk::instItermsDirty`` from
``odb::dbInst::swapMaster``); with ``global_route -start_incremental`` ahead of it, it ran. The new
stage ``make vt`` (``flow/eco/vt_swap.tcl``, 8 threads) does the same, checks that each changed
cell kept its size and pins and that no cell came or went, and writes ``6_vt.odb``, which the
final stage now reads. vt-1, from its JSON:

.. list-table::
   :header-rows: 1

   * - Figure (eco-5's SPEF)
     - before
     - after
   * - Setup WNS, TNS at SS
     - -290.1 ps, -45.20 ns
     - -250.8 ps, -13.20 ns
   * - Hold WNS, TNS at SS
     - -26.7 ps, -0.11 ns
     - -26.7 ps, -0.11 ns
   * - Hold WNS, TNS at FF
     - -24.5 ps, -0.47 ns
     - -24.5 ps, -0.47 ns

The worst endpoints stay the completion unit's check flags (``holder_check_epoch[1]`` at
-250.8 ps), whose path is SLVT in most of its cells already.

The first ``6_vt.odb`` (d6c9767) was wrong: in the repair's session the resizer's swaps took the
wires off the nets of the swapped cells, and our reports' extraction inside the next ``make
signoff`` stopped on 2,064 connected nets without routing (``ERROR extract: 2064 connected nets
have no routing``), the same count in ``6_vt.odb`` and ``6_final.odb`` and none in ``6_eco.odb``
(our count). That run was stopped. Since 474fe38 the repair's session only writes the list of
swaps, and ``flow/eco/vt_apply.tcl`` applies it with ``swapMaster`` on the ECO's database read
again, checks each footprint and counts the nets without routing before and after (726 swaps,
0 and 0).

Two ``make signoff`` runs were stopped by hand and left no verdict: one on eco-5 alone
(FINAL_FROM then 6_eco), 35 minutes in, once vt-1's trial had run; and the one on the first
``6_vt.odb`` above, 14 minutes in.

place-9, cts-9, place-10 and cts-10
-----------------------------------

3058db0 moves three fixes ahead of the ECO (it ran as the same change on top of 1403de7, before
it was put on main after 474fe38): placement gives every input
port a BUFx4 (``flow/common/ports.tcl``, kept from placement's setup repair, which removes
buffers, and only from it), the clock stage turns the trim's delay stages round
(``flow/cts/sram_stages.tcl``), and ``hang_srams`` takes no ``clkbuf_0_*`` or ``clkbuf_1_*``
net. They ran in a build of their own on synth-5's netlist and the same floorplan and grid
(3 threads, beside eco-5 and vt-1). A first placement kept the port buffers from changes for
good: ``global_connect`` then left their 4,274 supply pins open, and in the clock stage hold
repair stopped with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'pl2_tuser[61]'``; both
were fixed before the runs below.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8, cts-8 (64493dd)
     - place-9, cts-9 (3058db0)
   * - Input ports reaching logic without a buffer
     - not counted here (21 in signoff-5's final database)
     - 2,137 ahead of placement's repair, 0 in cts-9's database (our count)
   * - Placed WNS, area
     - +0.3 ps, 37,846 um2
     - +0.2 ps, 37,954 um2
   * - Hold WNS before repair at the clock stage, hold buffers
     - -114.6 ps, 6,771
     - -82.7 ps, 5,009
   * - Setup WNS, TNS after the clock stage
     - -59.6 ps, -3.44 ns
     - -40.6 ps, -3.58 ns
   * - Hold WNS after the clock stage
     - -3.1 ps
     - -2.0 ps
   * - ``plane[2].ingress.staging_even``'s tap, advance at FF (estimate)
     - ``clknet_1_0_0_clk_core_regs``, 54.2 ps, one delay stage
     - ``clknet_2_0_1_clk_core``, 70.0 ps, no delay stage

signoff-6 then found four output ports driven by logic with no buffer (``pl0_tready`` to
``pl3_tready``; ``pl0_tready``'s driver is an AND2x2), and 297409d gives output ports driven by anything but a
buffer a BUFx4 too: 2,199 of them at placement. place-10 and cts-10 on the same inputs: placed
WNS +0.2 ps and 38,177 um2; after the clock stage setup -47.3 ps (TNS -3.22 ns), hold -0.7 ps
with 4,449 hold buffers, 39,691 um2.

55aa159 takes the ECO back to a full global route after every wire comes off (see eco-5
above). route-6 is ``make route`` on cts-10 in the same build (12 threads): global route with no
overflow, 2,064,121 um, and on its wires setup -170.8 ps (TNS -34.4 ns) and hold -13.5 ps at SS,
against route-5's -270.6 ps (-43.5 ns) and -18.5 ps. The detailed route ended with 0 violations and no net unrouted (41 minutes, 29.9 GB). The ECO, the threshold-voltage
stage and a sign-off have not run on it.

signoff-6
---------

``make signoff SIGNOFF_ARGS=--record`` on vt-1 (474fe38): the build step, then ``signoff run``
beside our cells-all, xcheck, scan-sim and reports. Verdict: SIGNOFF OPEN (24 checks pass; rtl, slack, clocks and electrical open under their pending rows; our reports fail on the clock slew). Against signoff-5:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (eco-4, 751064a)
     - signoff-6 (vt-1 on eco-5, 474fe38)
   * - Setup WNS, TNS at SS
     - -250.6 ps, -19.65 ns, 811 endpoints
     - -250.8 ps, -13.77 ns, 457 endpoints
   * - Hold WNS at FF, TT, SS
     - -26.0 ps (312, TNS -4.49 ns), -7.7 ps (82), met
     - -23.9 ps (139, TNS -0.41 ns), -20.9 ps (2), -28.0 ps (28, TNS -0.11 ns)
   * - Signal slew at SS, unbuffered ports
     - 139 pins, 21 input ports
     - 75 pins (worst ``plane[1].ingress.egress_gate.gate_copy31/SE``, 717 ps), 4 output ports
       (``pl0_tready`` to ``pl3_tready``)
   * - DRC, LVS
     - fail (112,439 markers), pass
     - pass, pass
   * - RTL proof
     - 36 of 30,537 registers differ
     - 36 of 30,537 differ
   * - ``clk_core`` registers at SS, min, mean, max (our clock report)
     - 458.7, 483.8, 553.0 ps (spread 94.3)
     - 453.2, 484.0, 558.7 ps (spread 105.5)
   * - SRAM advance at FF, least (our clock report)
     - 17.6 ps (``plane[2].ingress.staging_even``), fails
     - 64.5 ps (``plane[1].ingress.staging_odd``), mean 74.0 ps, passes
   * - Clock-pin slew at TT, worst tree pin at TT (our slew report)
     - 82.8 ps, 120.8 ps (8 pins over)
     - 71.0 ps, 73.1 ps (5 pins over: ``delaybuf_394_clk_core/A``, the clock pin of
       ``completion.message[95].link_gate.gate``, ``clkbuf_leaf_416`` and ``412``, and the
       ECO's ``clkbuf_4_3_0_clk_core_regs_split/A``)
   * - Port registers from the mean arrival at SS, TT, FF (our session, 6,236 registers)
     - 58.7, 46.5, 39.4 ps (1 over 47.2 ps)
     - 74.6, 60.9, 52.7 ps (1 over, ``plane[2].ingress.port_register[0].user[61]`` at each)
   * - Static IR drop, VDD and VSS
     - not read (signoff-4: 1.37%, 1.41%)
     - 1.37%, 1.40%
   * - SLVT share, synthesized and final
     - 11.6%, 11.7%
     - 11.6%, 12.3%

DRC passes on the ECO's routing now: 3 of 3 items, with the kit deck on the 154 windows that it
draws. The worst hold path at every corner is an input-port path, ``pl2_tdata[250]`` through
``port_buffer_1412609`` (a BUFx4 that the ECO put beside the pin) to
``plane[2].ingress.port_data[506]``, whose clock at SS comes later than that of the port's
reference register, ``plane[3].ingress.port_data[44]`` (sign-off's hold report); why the ECO's
hold repair, which ran after the port buffers, left them was not read. Of the slew misses at
SS, 26 are enable and scan-enable pins of clock-gate copies in ``plane[1]`` and ``plane[2]``
(the worst among them), 11 ``eg_w_data`` registers and 8 wire buffers (sign-off's slew report).

Sign-off's clocks check gives the port-register window as our own session does: 74.6 ps at SS,
60.9 ps at TT and 52.7 ps at FF, one register over 47.2 ps at each corner,
``plane[2].ingress.port_register[0].user[61]`` (clocked at 558.7 ps at SS against a mean of 484.0 ps,
the latest register of the tree in our clock report at every corner). signoff-5 had the same
register as its only one over, at 58.7 ps.

handoff-4 (``make handoff`` on signoff-6's final database, run while sign-off went on, with the
final database and SDCs taken as built) wrote every view; its Liberty figures are in the
integration notes.
