Late clock-gate groups, clock wires round macros, and the ECO's hold margin
==========================================================================

This record covers the tenth pass and the trials before it. signoff-9 (2f77c3e) failed the
sign-off's clocks check on the port-register window at SS alone: 48.3 ps on two registers against
47.2 ps (5% of the 943 ps period), both behind ``plane[2].ingress.port_register[0].port_gate``.
Commit 5dadd0a changes the tree stage and the ECO. We ran:

- place-15: the placement of 2a2f51a's netlist (the check-flag change of 5755fd0), in a build
  folder of our own; cts-16 had been built on place-14, whose netlist was 1d19508's;
- cts-17: the tree stage of 5dadd0a on place-15; cts-18: the tree stage of 2a2f51a on the same
  placement, for comparison; cts-19: cts-17 with the SRAM advance target at 45 ps in place of
  55 ps (a trial, not committed);
- a global-route session of our own on cts-17 (the route stage's settings, one thread);
- signoff-10: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 5dadd0a with an empty
  build folder (place-16, cts-20, route-11, eco-10, vt-6).

The port-register window is read here with a script of our own on the tree stage's estimates:
the registers are those that signoff-9's timing reports pair with a port (6,237 names at any
corner), the mean is that of all 30,186 ``clk_core`` registers, and each arrival is midway between
early and late, as our clock report takes it. On cts-15's database it read 48.1 ps at SS for
``plane[2].ingress.port_register[0].user[55]``, against 48.3 ps at sign-off on signoff-9, so the
tree stage's estimate predicted that miss.

Late clock-gate groups
----------------------

The gate balancing of the balance stage (``flow/cts/balance_gates.tcl``) delays a gate group that
is early against the registers' median, by buffers ahead of the gate's clock pin. It left late
groups as they were: after its four rounds cts-16 read gate groups from -13.5 to +83.6 ps, and our
window script 50.9 ps at SS on cts-16 (18 registers over, worst
``master[0].write_master.wdata[245]``, behind ``w_port_gate.gate_copy4``). That register's clock
path (our session on cts-16, SS): the gate's leaf buffer ``clkbuf_leaf_183_clk_core`` at 415.6 ps,
the gate's clock pin at 456.3 ps, the register at 537.7 ps, late arrivals.

A gate whose group is more than 30 ps later than the median now goes first from its leaf net to
the input net of that net's buffer, when the buffer stands within 25 um of the gate (so that the
higher net reaches one pin further) and the gain, read from the timer, brings the group nearer the
median; a lift whose net then reads more than 55 ps of slew at a load is undone. The rounds then
delay any group that the lift made early.

.. list-table::
   :header-rows: 1

   * - Tree stage on place-15, estimates
     - cts-18 (2a2f51a)
     - cts-17 (5dadd0a)
   * - gates lifted
     - -
     - 59 of 1,843
   * - gate groups after the rounds, against the median
     - -12.3 to +49.1 ps
     - -16.0 to +30.9 ps
   * - port-register window at SS (our script)
     - -25.1 to +43.7 ps (``plane[1].ingress.port_data[113]``)
     - -25.4 to +28.8 ps (``master[2].write_master.wdata[189]``)
   * - port-register window at FF
     - not read
     - -13.2 to +22.9 ps
   * - setup WNS, TNS at SS; hold WNS; hold buffers
     - -53.4 ps, -4.38 ns; -5.6 ps; 5,107
     - -55.0 ps, -3.08 ns; -5.6 ps; 5,090

The worst setup endpoints of cts-17 are the address pins of ``plane[1].ingress.staging_even``
(-55.0 ps) and the enables of ``plane[1].ingress.read_buffer[0]``'s clock-gate copies (-41.1 ps);
the lift moved late gates only, whose enables had that much slack to spare.

Clock wires round macros
------------------------

On signoff-9 our slew report failed on two tree pins, ``clkbuf_leaf_219_clk_core/A`` at 112.5 ps
at TT (115.5 ps at SS, against 87), on ``delaynet_270_clk_core``: its driver, a BUFx16f at
(116.3, 133.9) um, west of the context SRAM (x 119.7 to 136.4 um, y 112 to 196 um), drove one leaf
buffer 7 um west and two at x = 142 um. Its route in the final DEF runs south to y = 110 um,
round the macro's lower edge, and north again. The far-load test of ``repeat_clock_wires``
(``flow/cts/clock_wires.tcl``) now adds to the straight distance twice the shorter way round any
macro that spans the interval between driver and load in one direction and covers it in the
other; such loads are grouped and get a buffer at their centre, so that the wire round the macro
carries one pin. The number of repeaters still follows the straight distance, so none is put on
a macro. On place-15 the test adds two buffers (24 on 26 nets in cts-17, 22 on 24 in cts-18);
whether it removes the misses is read on the routed database of signoff-10 below, since the
placement estimates do not see the detour.

The ECO's hold margin
---------------------

eco-9 repaired hold to a margin of 10 ps on its estimates and came out of its new route at -9.6 ps
at FF on 37 endpoints; sign-off read -10.5 ps (``scan_in[0]`` to
``plane[0].ingress.lk_offset[3]/SI``, through a hold buffer and the port buffer, both BUFx2). The
margin is now 20 ps.

Trials not committed
--------------------

cts-19 set ``sram_target_ps`` to 45 ps (55 in the flow): setup -34.4 ps and -1.22 ns at SS against
cts-17's -55.0 ps and -3.08 ns, 4,979 hold buffers, but the least SRAM advance at FF was 45.3 ps
(``plane[0].ingress.staging_even``) on the estimates, 0.3 ps above our report's bar, so it was
not taken into this pass. cts-17's worst path launches at ``plane[1].ingress.beat[0]`` at 536.1 ps
and is captured by the macro clocked at 333.3 ps at SS (70.0 ps of advance at FF).

Our global-route session on cts-17 (one thread) read -80.2 ps and -21.5 ns at SS, worst
``plane[1].ingress.staging_even.memory/addr_in[0]``; the net ``_008576_`` had 6 guides over 8.0 um.

signoff-10
----------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 5dadd0a with an empty build folder:
154 minutes of build, 108 of sign-off. place-16 read the same figures as place-15 (+0.4 ps, 0.0 ps,
38,257 um2); cts-20 lifted 58 gates (cts-17: 59) and read -55.0 ps and -3.08 ns, -5.6 ps of hold and
5,094 hold buffers; our window script on cts-20 read -25.4 to +28.8 ps at SS, -13.2 to +22.9 ps at
FF and -17.5 to +23.7 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - signoff-9 (2f77c3e)
     - signoff-10 (5dadd0a)
   * - global route (route stage, 12 threads)
     - -178.4 ps, -51.0 ns
     - -131.7 ps, -20.6 ns
   * - extracted before the ECO; hold at FF, TNS
     - -244.7 ps, -72.5 ns; -35.8 ps, -1.88 ns
     - -188.6 ps, -43.2 ns; -27.5 ps, -12.2 ns
   * - ECO: after setup repair (its estimates); hold buffers
     - -47.1 ps; 1,568
     - -26.4 ps; 16,551, when the cap of 10% of the instances stopped repair (RSZ-0060)
   * - after the ECO's route (extracted); hold at SS and FF; the ECO's electrical count
     - -114.1 ps, -23.4 ns; -2.4 ps, -9.6 ps; 127
     - -107.3 ps, -15.2 ns; +2.4 ps, -4.8 ps; 79
   * - after the threshold-voltage stage; swaps
     - -49.7 ps, -1.39 ns; 759
     - -51.1 ps, -0.64 ns; 380
   * - sign-off setup at SS (mode func)
     - -49.7 ps, -1.38 ns on 110 endpoints
     - -51.1 ps, -1.07 ns on 157 endpoints (``plane[2].ingress.send_plan`` to ``send_final``)
   * - sign-off hold at FF, TT, SS
     - -10.5 ps (37), -3.4 ps (2), -2.4 ps (1)
     - -4.8 ps (5, TNS -0.011 ns), +4.9 ps, +2.4 ps
   * - port-register window at SS, TT, FF (limit 47.2 ps)
     - 48.3, 38.9, 33.3 ps
     - 41.7, 35.5, 33.0 ps (0 of 6,235 over at each)
   * - ``clk_core`` registers at SS (our report): range, mean, spread
     - 437.4 to 565.6 ps, 476.2, 128.1 ps
     - 468.2 to 555.7 ps, 504.7, 87.5 ps
   * - clock-tree slew (our report): worst tree pin at TT, SS; register clock pins at TT
     - 112.5 ps, 115.5 ps (2 pins over); 47.2 ps
     - 49.9 ps, 61.2 ps (none over); 42.0 ps (sign-off's figure: 29.9 ps)
   * - slew pins over 320 ps at SS, TT, FF
     - 114, 24, 33
     - 66, 9, 12
   * - utilization; cell area
     - 55.9%; 24,315 um2
     - 58.1%; 25,934 um2
   * - power at TT; static IR drop VDD, VSS
     - 199.8 mW; 1.38%, 1.40%
     - 201.3 mW; 1.37%, 1.40%

The verdict is SIGNOFF FAIL: 25 checks pass, slack and electrical are open under their rows, and
clocks fails on one item alone, that nothing fails under the pending row ``wpe:clocks`` any more
(all 16 of its other items pass). The row is removed in the commit that records this run
(7abe474). ``signoff run signoff/wpe.toml`` of 7abe474 on signoff-10's databases, in the same clone
with an output folder of its own (103 minutes), gives SIGNOFF OPEN: 27 checks pass (clocks 16 of 16,
record 21 of 21), and slack and electrical are open under their rows, with the same figures. Our own
checks all pass: cells-all (0 banned instances in every netlist, SLVT 11.4% synthesized and 10.1%
final), xcheck, scan-sim, and the clock, slew and utilization reports.

The window came out wider at sign-off than on the tree stage's estimate (41.7 ps against 28.8 ps at
SS, ``master[2].write_master.wdata[189]``), so 5.5 ps of margin is left at SS. The SS spread fell
from 128.1 to 87.5 ps.

The ECO's margin of 20 ps asked for far more hold buffers than the 10 ps of eco-9 (16,551, where
repair stopped at its cap, against 1,568), since route-11's extraction read many more paths within
20 ps at FF (hold TNS -12.2 ns before the ECO against -1.88 ns on route-10). The hold misses fell
to 5 endpoints at FF and none at SS and TT, and the ECO's route lost 81 ps of setup against its
repair (eco-9: 67 ps); utilization rose by 2.2 points. A margin between the two, or a cap that
repair does not reach, is the next step for hold.

What limits setup: the worst endpoints are ``plane[2].ingress.send_final`` (-51.1 ps), the enables
of ``master[1].write_master.w_hold_gate``'s copies, whose path starts at the input ``wm1_wready``
with its 500 ps input budget and reaches the gate's clock pin, clocked at 420 ps at SS, 85 ps
before the registers' mean (our session on vt-6's database and the ECO's extraction: -52.8 ps at
SS alone), and the address pins of ``plane[1].ingress.staging_even``, behind 70 ps of SRAM
advance at FF. The ECO's route of every net costs 67 to 81 ps of setup against its own repair
on both passes.

Electrical: among the pins over the limit at FF are the SE pins of clock-gate copies. On
signoff-9, ``net7990`` (our session on its final database and our extraction, FF): a BUFx16f at
(211, 124) um drove the SE pins of 47 gate copies of ``master[2].write_master``, up to 62 um away,
35.3 fF of wire, 343.6 ps at the far pins with 104.3 ps at its own input. signoff-10's worst at FF
is the same kind, ``plane[0].ingress.read_buffer[1].entry[0].entry_gate.gate_copy13/SE``
(334.6 ps).

The SRAM advance target after signoff-10
----------------------------------------

cts-21 is cts-17 (5dadd0a, from the same tree database on place-15) with ``sram_target_ps`` at
50 ps: setup -33.0 ps and -1.28 ns at SS, hold -5.6 ps, 5,051 hold buffers, least SRAM advance
54.2 ps at FF on the estimates (cts-20: 57.3 ps there, and 68.3 ps on signoff-10's extraction).
The staging SRAMs' address pins leave the worst endpoints, which are now the enables of
``plane[1].ingress.read_buffer[0].entry[0]``'s clock-gate copies (-33.0 ps). The flow takes 50 ps
in the commit after 40398f4; that change has been through the tree stage only, not through routing
or sign-off.
