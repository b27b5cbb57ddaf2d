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
     - 72.3 ps at 19 leaf-buffer inputs under one level-7 net; clock pins 42.4 ps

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

What remains
------------

- The ECO has no setup repair, and the new ECO has not run.
- The port-register window at SS (67.5 ps on cts-6's estimate) comes from the west-edge port
  registers behind repeated level-6 wires of the register tree.
- 19 leaf-buffer inputs under one level-7 net of the register tree are at 72.3 ps at TT in our
  slew report (sign-off judges clock pins, 42.4 ps here).
