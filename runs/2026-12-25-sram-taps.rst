SRAM taps beside the tree, gate trees of one buffer, and the ECO on route-3
==========================================================================

signoff-3's worst setup path was launched 72 ps late behind ``clkbuf_1_1_0_clk_core_regs``, a
top net of the register tree on which the SRAM hang had put two BUFx4 taps, 106 and 113 um
away. This pass reads where the clock arrivals of signoff-3 came from, fixes the SRAM taps and
the gate trees at the tree stage, and runs the ECO stage to its end for the first time.

Where signoff-3's late registers were
-------------------------------------

An OpenROAD session on signoff-3's final database with its extracted SPEF, SS only, listed
every ``clk_core`` register's late clock arrival with its chain of tree buffers (30,208
registers, 531.3 to 695.7 ps). 1,431 registers arrive after 620 ps. 990 of them sit under
``clkbuf_2_2_0_clk_core_regs``, the net behind the two SRAM taps: the half of the register
tree under ``clkbuf_1_1_0_clk_core_regs`` has a mean of 610.3 ps, the other half 562.8 ps. Most
of the rest sit behind repeaters that the clock-wire pass put on level-6 nets of the register
tree whose loads were 110 to 143 um away (``clock_wire_7`` to ``_13``), which is where the
latest port registers (``context_lookup.write_word``, at the west edge) are.

Where cts-4's 16,052 hold buffers went
--------------------------------------

A walk from each hold buffer back to the first cell that is not a hold buffer, on cts-4's
database, gives its source: 7,669 start at an input port, 6,090 at an SRAM output (1,337 at
``plane[1].ingress.staging_even``, whose advance was 118 ps at FF), 1,500 at a register and 793
at other logic. The ports' minimum input delay is 0 ps from the mean register arrival, so every
port register clocked late needs buffers for its lateness, and every picosecond of SRAM advance
is hold to be bought on the read data. The two causes are the port-register window and the
SRAM advance, not the data paths.

What changed
------------

``flow/cts/sram_clock.tcl``: each macro's clock now runs from a BUFx12 tap buffer placed beside
the driver of the tree net it hangs on, through a BUFx12 every 80 um, to a BUFx16f beside the
macro's clock pins. The tree net carries one input pin and no long wire. The repeaters are built
again in every round of the hang, so the rounds time the wire as it will stand. A macro still
more than 55 ps ahead of its own registers at FF then gets a BUFx4 delay stage for every 20 ps
of excess (``trim_sram_advance``, the ECO's procedure, moved here).

``flow/cts/clock_wires.tcl``: a macro's load is placed at its pin, not at the macro's origin,
which can lie 100 um from the pin; the pass can be limited by driver name, and tap buffers and
their repeaters are never moved.

``flow/cts/gate_trees.tcl`` (new, run after the tree builder): each clock-gate copy's tree of a
BUFx16f driving two more becomes the one BUFx16f, moved to its registers' centre. The gate is
then one buffer nearer its registers and is clocked one buffer later, and the next stage's gate
balancing adds delay ahead of the gate where its group is early. ``gate trees: 1718 collapsed to
one buffer, 3436 buffers removed``.

Results at the tree stage and at global route
---------------------------------------------

Tree-stage figures from ``make cts`` (8 threads) and ``make reports ESTIMATE=1`` (placement
estimates); the port-register window from a session of ours that takes the registers in the
fan-out of the data inputs and the fan-in of the outputs (6,237, the count sign-off gives) and
their arrival midway between early and late, against the mean of all ``clk_core`` registers, one
corner a session. cts-5 is the flow of bb09d51 without the gate trees; its database is not kept
in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-4 (2c98a6f)
     - cts-5 (SRAM taps and trim)
     - cts-6 (bb09d51, gate trees too)
   * - Setup WNS, TNS at SS after repair
     - -114.5 ps, -12.3 ns
     - -61.2 ps, -1.6 ns
     - -61.0 ps, -1.5 ns
   * - Hold WNS after repair
     - -34.9 ps
     - -20.4 ps
     - -4.2 ps
   * - Hold buffers, clock buffers
     - 16,052, 7,090
     - 7,871, 7,090
     - 6,444, 3,654
   * - Design area, utilization
     - 41,326 um2, 58%
     - 40,739 um2, 57%
     - 39,551 um2, 55%
   * - ``clk_core`` registers at SS, min, mean, max
     - 457.4, 506.0, 564.9 ps
     - 418.5, 459.6, 517.5 ps
     - 418.5, 449.9, 517.5 ps
   * - SRAM advance at FF, least and mean
     - 84.9 ps least
     - 53.7, 73.3 ps
     - 52.6 ps least
   * - Port registers from the mean at SS, at FF
     - not measured
     - 57.8 ps (196 over 47.2), 43.2 ps (0 over)
     - 67.5 ps (115 over), 49.3 ps (49 over)
   * - Worst tree slew at TT (our report)
     - 82.6 ps at SRAM clock pins
     - 72.3 ps
     - 72.3 ps on leaf-buffer inputs (19 pins over 60 ps); clock pins 42.4 ps

Global route (``global_route`` as in the route stage, slack on global-route wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (on cts-4)
     - cts-5, global route only
     - route-4 (on cts-6)
   * - Setup WNS, TNS at SS
     - -234.6 ps, -108.8 ns
     - -112.0 ps, -17.7 ns
     - -83.7 ps, -15.5 ns
   * - Hold WNS
     - -98.6 ps
     - -31.3 ps
     - -29.5 ps
   * - Overflow
     - 0
     - 0
     - 0

The worst setup paths at global route on cts-5 were ``plane[0].ingress.eg_w_data`` into the
write masters' ``wdata`` (the flop's output drives 35.1 fF with 446 ps of slew across the die,
a slew repair for the ECO), the context unit's ``ev_drop`` flags, and the completion unit's
``check_*`` flags from ``context_lookup.adm_valid``, whose capture clock is about 100 ps earlier
than the launch at SS. The write masters' gate enables, fed from the ``wm*_wready`` inputs,
were at -44.0 ps on cts-5 and at -21.1 ps at most on cts-6 at the tree stage.

eco-2: the ECO on route-3
-------------------------

``make eco`` on route-3 (flow of 70229d6, 12 threads) ran to its end for the first time, in
103 minutes (81 in detailed routing, 33.6 GB at peak). It routed every net again with no router
violation and no unrouted net, and cut its count of slew, capacitance and fanout misses from 2,011 to 670. Its timing got
worse::

    before: setup_wns_ss_ps -244.7 hold_wns_ss_ps -83.7 hold_wns_ff_ps -54.5
    after:  setup_wns_ss_ps -328.3 setup_tns_ss_ps -234260.8 hold_wns_ss_ps -103.7
            hold_wns_ff_ps -102.5 hold_tns_ff_ps -103553.9

The worst hold path at FF after the stage (``plane[2].ack_tracker.held_id[22]`` into
``plane[3].ingress.response_beats[6]``) is launched on the register tree at 297.8 ps and
captured on the gated tree at 462.3 ps (FF), where ``clkbuf_1_0_0_clk_core`` alone took 113.5
ps on 39.2 fF. The stage's clock-wire pass, run on the whole routed tree,
had put repeaters on the old SRAM taps of the top nets and moved ten buffers, and the gated tree
came out about 100 ps behind the register tree. The stage's global route also lacked the route
stage's layer adjustment of 0.25. The ECO now runs the clock-wire pass on the SRAM clock nets
alone (which stand isolated from the tree since bb09d51), sets the adjustment, and trims the
SRAM advance on the first extraction. eco-2's database was not signed.

route-4 and signoff-4
---------------------

route-4 (``make route`` on cts-6, 12 threads) took 55 minutes, 50 of them in detailed routing
(30.0 GB), with no global-route overflow and no router violation. route-3 on cts-4 had taken 89.

signoff-4 is ``make signoff FINAL_FROM=6_route SIGNOFF_ARGS=--record`` on route-4, without the
ECO stage, from a checkout of b9faaaf (whose flow up to the route stage is that of bb09d51).
Its figures are in the README and in ``runs/signoff.csv`` (written by ``--record``); against
signoff-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-3)
     - signoff-4 (route-4)
   * - Setup WNS, TNS at SS
     - -314.2 ps, -158 ns, 2,384 endpoints
     - -137.6 ps, -45.6 ns, 1,159 endpoints
   * - Hold WNS at FF, at SS
     - -77.9 ps (2,069), -95.2 ps (1,343)
     - -30.6 ps (1,407), -41.4 ps (420)
   * - ``clk_core`` registers at SS, min, mean, max (our clock report)
     - 498.6, 545.0, 653.6 ps (spread 155.0)
     - 440.5, 474.4, 548.8 ps (spread 108.4)
   * - SRAM advance at FF, least (our clock report)
     - 45.0 ps
     - 26.7 ps (``plane[0].ingress.staging_odd``), mean 71.7 ps
   * - Clock-pin slew at TT, worst tree pin at TT (our slew report)
     - 82.9 ps, 330.7 ps
     - 42.9 ps, 104.1 ps (``clkbuf_leaf_183_clk_core_regs/A``)
   * - Signal slew at SS, capacitance
     - 2,012 pins, 8 outputs
     - 1,824 pins, 2 outputs
   * - Static IR drop, VDD and VSS
     - 1.38%, 1.42%
     - 1.37%, 1.41%
   * - Port registers from the mean arrival at SS, TT, FF
     - 108.6, 93.5, 84.5 ps
     - 71.9 ps (191 over 47.2 ps), 58.9 ps (99), 51.2 ps (97)
   * - Power at TT (estimate)
     - 207.6 mW
     - 200.1 mW
   * - Verdict
     - SIGNOFF FAIL (136 minutes)
     - SIGNOFF OPEN (98 minutes): 24 checks pass; rtl, slack, clocks and electrical open under
       their pending rows; our reports fail on the tree's slew and one SRAM's advance

The worst setup endpoints at SS are the completion unit's (``holder_check_epoch``,
``check_imm_flag``, 256 ``pending`` bits at -130.0 ps, 244 ``waiting`` bits), the context unit's
``ev_drop`` flags and the write masters' ``wdata`` and ``w_port_gate`` enables. The hold misses
at FF are the plane inputs into ``port_data`` (886 endpoints, -30.6 ps at worst), whose
registers at the west edge are clocked after the mean arrival that the ports' 0 ps minimum delay
counts from. One macro's advance shrank from 50.6 ps in cts-6's estimate to 26.7 ps on the
routed wires; its tap hangs on ``clknet_1_0_0_clk_core``, a level-1 net of the tree.

handoff-2 is ``make handoff`` on signoff-4's final database (15 minutes at two jobs); its
Liberty figures are in the integration notes.

A copy of the new ECO stage up to its second route ran on route-4 (4 threads, 14 minutes, 5.2
GB), with the figures in the commit that added its setup repair: extracted before the stage,
setup -137.6 ps and hold -33.5 ps at FF; after repair_design, setup repair and hold repair,
setup -54.6 ps (TNS -0.26 ns) with the repaired nets still unwired, and 362 hold buffers. The
stage's second route has not run on route-4.

eco-3: the new ECO on route-4
-----------------------------

``make eco`` on route-4 (flow of 301eb2c, 12 threads, 83 minutes, 60 of them in detailed
routing beside other runs, 32.3 GB) routed every net again with no router violation and no
unrouted net. Extracted, before and after::

    before: setup_wns_ss_ps -137.6 setup_tns_ss_ps -45438.5 hold_wns_ss_ps -43.9 hold_wns_ff_ps -33.5
    after:  setup_wns_ss_ps -224.5 setup_tns_ss_ps -23963.2 hold_wns_ss_ps -11.7 hold_tns_ss_ps -22.5
            hold_wns_ff_ps -13.8 hold_tns_ff_ps -501.9, electrical misses 1840 -> 741

Hold and TNS fell, but the worst setup endpoint got worse: ``plane[2].ingress.send_upper_ones[1]``
at -224.5 ps, then ``send_upper[10]`` at -135.7 ps and ``plane[1].ingress.eg_w_data[246]`` at
-120.1 ps. The setup repair saw -54.6 ps with its own nets unwired; the path to that endpoint has
not been read. eco-3's database is not signed.

cts-7: the nearest tap within the window
-----------------------------------------

The hang takes, for each macro, the latest tree net whose estimate meets the target. A variant
took, among the nets within the 25 ps window, the nearest one, so that less tap wire stands
between estimate and route (11 lines in ``hang_srams``; not committed). Both tree databases
were routed globally by a session of ours (the route stage's settings, 2 threads) and each
macro's advance at FF read on the global-route wires. The proxy holds: cts-6's
``plane[0].ingress.staging_odd`` reads 24.3 ps there and 26.7 ps in signoff-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6 (kept)
     - cts-7 (nearest tap)
   * - Tree stage: setup WNS, TNS; hold; hold buffers
     - -61.0 ps, -1.5 ns; -4.2 ps; 6,444
     - -72.2 ps, -2.6 ns; -5.4 ps; 6,174
   * - Global route: setup WNS, TNS; hold
     - -83.7 ps, -15.5 ns; -29.5 ps
     - -96.0 ps, -22.0 ns; -23.9 ps
   * - SRAM advance at FF on global-route wires, least and most
     - 24.3 ps (``plane[0].ingress.staging_odd``), 80.0 ps
     - 61.2 ps, 82.4 ps

cts-7 keeps every macro over 45 ps on global-route wires, and reads 12.3 ps worse in setup at
global route (TNS 6.6 ns more). Its mean advance is higher, which costs the write side of the
macros; which paths took the loss was not traced. It is left for the next pass, where the ECO's
setup repair can be weighed against it.

What remains
------------

- The new ECO stage (setup repair, SRAM trim on the extraction, clock-wire pass on the SRAM
  nets alone) has not run to its end.
- ``plane[0].ingress.staging_odd`` is 26.7 ps ahead at FF on route-4, under the 45 ps that our
  clock report asks for; cts-7 is the candidate fix.
- Synthesis recodes the ack trackers' ``update_slot`` as a one-hot state (Yosys ``fsm``), which
  leaves 20 netlist registers without an RTL partner and their neighbours unproved in the RTL
  check. A synthesis with ``-nofsm`` (run here into a scratch folder, 132,744 cells, 35,490 um2)
  keeps ``update_slot`` at its three RTL bits. The flow synthesizes so since 88f148c; no stage
  after synthesis has run on it.
- The port-register window at SS (67.5 ps on cts-6's estimate) comes from the west-edge port
  registers behind repeated level-6 wires of the register tree.
- 37 tree pins are over 60 ps at TT in our slew report on route-4, the worst the inputs of
  eight leaf buffers on ``clknet_7_64__leaf_clk_core_regs`` (``clkbuf_leaf_175`` to ``_186``, 104.1 ps),
  driven by one BUFx16f at level 7 of the register tree; in the tree-stage estimate 19
  leaf-buffer inputs were over 60 ps, the worst at 72.3 ps. Sign-off judges the clock pins (42.9 ps at
  TT). The clock-wire pass has no bound on a net's load yet.
