Late clock branches, trunk buffers and the ECO's guides
=======================================================

This record covers the eighth pass. It starts from place-11 of the clean clone of 944449b (the
release pass), runs the tree stage of 6c81cf5 (cts-12), the route stage (route-8), the ECO of
9f0c028 (eco-7) and the threshold-voltage stage (vt-3), and ends with ``make signoff
SIGNOFF_ARGS=--record`` on 9f0c028 (signoff-8). These stages ran in a build folder of their own,
seeded with the release pass's synthesis and placement, not from a clean clone. A second tree
stage, cts-13 (96d7026), ran from the same placement and was judged at the tree stage only.

The late west-mid branch
------------------------

On cts-11 about 800 registers in the west-mid band (x 0 to 60 um, y 140 to 200 um) were clocked at
540 to 570 ps at SS against a mean of 493 ps (our dump of the tree on placement estimates). All 120
port registers over the 47.2 ps window (58.6 to 70.2 ps late on those estimates) hung on leaf
buffers 144 to 162 of ``clk_core_regs``, in that band. Their branches leave buffers at level 12 in
the middle of the die and reach them through two-buffer chains (``clock_wire_*``) that
``repeat_clock_wires`` adds after the tree builder has balanced the tree, so each chain's delay
comes on top of the balanced arrival.

``flow/cts/lift_branches.tcl`` (6c81cf5) moves each chain's first buffer up the tree: it tries the
nets of up to four higher levels, times each trial on placement estimates, and keeps the one that
brings the chain's registers nearest the clock's mean. Trunk buffers stacked at their driver go to
the middle of their loads (``centre_trunk_buffers``, seven moved), for the level-1 slew that
signoff-7 read at TT (82.5 ps on ``clkbuf_1_0_0_clk_core_regs/A``).

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - cts-11
     - cts-12
     - cts-13
   * - register spread at SS, tree step (estimate)
     - 120.2 ps
     - 89.9 ps (13 of 16 chains lifted)
     - 91.6 ps (12 of 16, through repeaters)
   * - setup WNS, TNS
     - -86.7 ps, -1.86 ns
     - -38.6 ps, -1.88 ns
     - -41.2 ps, -2.27 ns
   * - hold WNS; hold buffers
     - -2.1 ps; 5,608
     - -1.0 ps; 5,599
     - -4.0 ps; 4,699
   * - port-register window, SS and FF (estimate)
     - 70.2 ps at SS, 120 over
     - 42.9 and 37.0 ps, none over
     - 43.4 and 28.0 ps, none over
   * - worst clock-tree input slew at SS (estimate)
     - not read
     - 109.2 ps (``clock_wire_209293``)
     - 76.7 ps (``clkbuf_leaf_39_clk_core_regs``)

The tree stage's worst setup path no longer starts at ``context_lookup.adm_valid``: at cts-12 it
ends at ``completion.check_imm_flag`` from ``context_lookup.adm_imm_flag`` (-38.6 ps).

cts-12's lifts hung five chains on ``clknet_3_4_0_clk_core_regs``, a level-3 net, with long wires
to the west: its loads read 91 to 109 ps of slew at SS on the tree stage's estimate and 148.6 ps
on route-8's extraction, and the ECO split that net. 96d7026 therefore feeds a chain through a
BUFx12 repeater halfway when it stands more than 40 um from the higher net's driver, undoes every
trial after timing it, and takes none that leaves more than 55 ps of slew at SS at any load of the
nets it touches (cts-13 above). A first version with the slew bound alone (no repeaters) could not
lift the west-mid chains at all (their trials read 58 to 70 ps), and a version that placed the
repeater with ``insert_buffer`` stopped with EST-0104 after the first estimate; the repeater is
now made in the database, as ``split_clock.tcl`` does. cts-13 has not been routed.

The ECO's guides
----------------

eco-6 routed every net again after a full global route, and untouched nets on the worst paths
took long detours (``_008590_`` from 39 guides over 119.7 um in route-7 to 149 over 355.1 um). Two
ways out were tried here before 9f0c028:

- A detailed route of route-7's own database, unchanged, stopped with DRT-1231 at 70% of its first
  iteration on an untouched scan-enable pin (``plane[1].ingress.chunk_next[3][4]$_DFFE_PP_/SE``,
  8 threads, with ``-no_pin_access``), as the kept-wire trials on route-5 had. So a route of the
  changed nets on the kept wires was not pursued.
- A timing-driven global route (``-critical_nets_percentage 5``) of cts-11's database, the route
  stage's, read -340.9 ps and -121.1 ns at SS on its guides, against -140.8 ps and -48.2 ns
  without (one thread, our session).

9f0c028 takes every wire off once the clock edits are extracted, rebuilds the router's state by a
global route with the route stage's settings (2,056,046 um of wire against route-8's 2,058,184 um),
and routes the nets that repair changes with ``-end_incremental``, against every other net's
demand. A global route on the routed database itself routes no net (our first trial: 0 nets, 0
demand), hence the wires come off first. Taking them off marks every net's parasitics stale, and
our first trial then repaired on placement estimates alone (10 setup endpoints left for repair
where the extraction had 383); an estimate and a second read of the clock edits' SPEF restore the
extracted values, and the stage now stops unless the figures after the global route equal those
before it. In eco-7 they did: -205.0 ps, -30.64 ns at SS both times.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS ps
     - Setup TNS ns
     - Hold WNS ps
     - Notes
   * - route-8, global route
     - -124.8
     - -21.5
     - -33.3
     - no overflow; detailed route 0 violations, 44 min
   * - eco-7, route-8 extracted
     - -180.8
     - -46.2
     - -37.2 (SS), -34.9 (FF)
     - 1,633 electrical misses
   * - eco-7, after the clock edits
     - -205.0
     - -30.6
     - -65.4 (SS), -55.5 (FF)
     - 16 tree nets split, ``clknet_3_4_0_clk_core_regs`` at 148.6 ps among them
   * - eco-7, after setup repair (estimates on changed nets)
     - -71.3
     - -0.27
     - -65.4 (SS), -55.5 (FF)
     - 1,542 buffers for slew and capacitance, 31 for setup
   * - eco-7, extracted after
     - -191.5
     - -46.7
     - -6.7 (SS), -16.1 (FF)
     - 938 hold buffers; 135 electrical misses; 0 router violations
   * - vt-3
     - -157.5
     - -17.7
     - -6.7 (SS), -13.1 (FF)
     - 763 cells swapped

Against eco-6 on route-7 the stage ends 103 ps and 34 ns better, with half the hold TNS at FF
and 135 electrical misses against 228. The route still takes back most of what repair gained,
and the reason shows on the same nets as before: nets whose pins did not change still got new
guides, since the incremental global route rips up and reroutes nets on the edges that the new
cells overflow. Our comparison of route-8 and eco-7 (same pins, same places):

.. code-block:: text

   adm_imm_flag  27 guides over 106.0 um -> 99 over 278.2 um; routed 74.9 -> 164.6 um; 13.6 -> 34.2 fF
   net6448       50 guides over 143.6 um -> 144 over 370.5 um; routed 86.8 -> 199.7 um
   _084778_      40 guides over 182.4 um -> 113 over 326.6 um; routed 136.7 -> 197.2 um

All three run west to east across the context SRAM (x 119.7 to 136.4 um, y 112.3 to 196.3 um).
Between the clock edits' extraction and eco-7's, 61 nets grew by more than 10 fF (eco-6: 90) and
1,218 fell by more than 10 fF (our script on the two SPEF files).

The worst path at vt-3 (our session on eco-7's SPEF, SS) runs from
``context_lookup.adm_imm_flag`` (clocked at 518.7 ps) to ``completion.holder_check_epoch[1]``
(442.2 ps): 994 ps of data path, of which 122 ps is one BUFx3 after the 34.8 fF crossing above and
124 ps an AND3x1 behind a fanout-10 buffer at 104 ps of slew. With the two flops clocked alike
the path would have 913 ps (943 ps less 28 ps of uncertainty and 30 ps of setup, with the
reconvergence credit back), 81 ps less than its data path; the crossing's detour is part of that,
not all. The completion unit's check logic from the context unit's admission registers is the
next fix: an RTL stage, or those registers placed beside the completion unit.

Sign-off
--------

signoff-8 is ``make signoff SIGNOFF_ARGS=--record`` on 9f0c028 in the pass's own build folder (the
final stage, our checks, and the sign-off command for 87 minutes). Its verdict is SIGNOFF FAIL: 25
checks pass; clocks passes all its items and fails on its pending row alone, which the commit after
the run removes; slack and electrical are open.

.. code-block:: text

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.15752 ns, context_lookup.adm_imm_flag$_DFF_P_/QN to
                completion.holder_check_epoch[1]$_DFF_P_/D; 638 of 65202 endpoints miss, by 19.06 ns in all
           fail hold/func/SS: -0.006693 ns, plane[0].ingress.staging_odd.memory/rd_out[81] to
                plane[0].ingress.buffer_data[81]$_DFF_P_/D; 97 of 65192 endpoints miss, by 0.2529 ns in all
           fail hold/func/FF: -0.011097 ns, ctx_data[7] to context_lookup.write_word[7]$_DFFE_PP_/D;
                32 of 65192 endpoints miss, by 0.07014 ns in all
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row wpe:clocks: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 100 pins over; worst completion.predecessor[1788]$_DFF_P_/SI 0.4276 ns
   PASS  drc          3 of 3 items passed (154 of 768 windows)
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VDD 1.371 %, drop/VSS 1.3999 % (at most 3)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
     - signoff-8
   * - setup at SS, WNS and TNS
     - -245.0 ps, -49.94 ns (383)
     - -157.5 ps, -19.06 ns (638)
   * - setup at TT
     - -11.2 ps (36)
     - met, +72.0 ps
   * - hold at SS, TT, FF
     - -14.3, -11.8, -12.6 ps
     - -6.7 ps, met (+1.1 ps), -11.1 ps
   * - hold TNS at FF
     - -0.42 ns (160)
     - -0.07 ns (32)
   * - port registers over 47.2 ps, worst at SS, TT, FF
     - 120, 117, 68; 75.8, 61.9, 53.5 ps
     - none; 45.7, 34.5, 30.4 ps
   * - clk_core registers at SS, spread
     - 460.6 to 574.2 ps, 113.5 ps
     - 456.0 to 548.7 ps, 92.7 ps
   * - slew pins over at SS, TT, FF
     - 210, 77, 79
     - 100, 36, 43
   * - clock-tree pins over their slew limit (our report), TT, FF, SS
     - 5, 9, 0
     - 8, 12, 3
   * - power at TT
     - 200.1 mW
     - 200.2 mW
   * - SLVT share, final
     - 11.5%
     - 11.2%
   * - utilization, cells and macros
     - 55.9%
     - 56.3%

On b038b88, which removes the row, ``signoff run signoff/wpe.toml --only clocks`` on signoff-8's
databases (its own output folder, 69 minutes) gives ``PASS clocks 16 of 16 items passed``, and the
command's verdict for that one check, SIGNOFF PARTIAL. The whole sign-off command was not run again
on b038b88, so no verdict with the corrected pending list stands; the other checks' results are
signoff-8's.

The mutant check passes with survivors 19 and 94 only, both read as equivalent before. Our clock
report passes at every corner (SRAM advance at FF at least 54.6 ps). The slew report fails: the
tree pins over their limit are the inputs of the ECO's split buffers (``clkbuf_4_9_0_clk_core_regs_split``
at 90.0 ps at TT, ``clkbuf_7_64__f`` and ``clkbuf_7_65__f``, ``clkbuf_3_4_0_clk_core_regs_split``),
of the chains that cts-12 lifted onto ``clknet_3_4_0_clk_core_regs`` (``clock_wire_209293`` at 83.9
ps, ``clock_wire_179290``, ``clock_wire_169289``), and ``clkbuf_0_clk_core/A`` (67.7 ps), whose
input wire grew when the trunk step moved it 23 um. ``clkbuf_1_0_0_clk_core_regs/A``, 82.5 ps in
signoff-7, is no longer among them. At FF one register clock pin is over 60 ps
(``passthrough.pt_out[0]``, 61.1 ps); every register clock pin is within 60 ps at TT (59.6 ps).

cts-13 through the route
------------------------

route-9 is the route stage (``make route``, 12 threads) on cts-13. A first start at 8 threads,
beside signoff-8's last checks, was stopped by the kernel for lack of memory in its detailed route
(26.6 GB resident); it was started again at the stage's 12 threads after sign-off, and ended with
no overflow and 0 router violations (42 minutes). Our session then extracted it as the ECO does
(the scan-enable nets renamed first, extraction in a session of its own) and timed it at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - route-7 (cts-11)
     - route-8 (cts-12)
     - route-9 (cts-13)
   * - global route, setup WNS and TNS
     - -140.8 ps, -48.2 ns
     - -124.8 ps, -21.5 ns
     - -65.3 ps, -14.9 ns
   * - global route, hold
     - -18.8 ps
     - -33.3 ps
     - -26.9 ps
   * - extracted, setup WNS and TNS
     - -196.8 ps, -70.2 ns
     - -180.8 ps, -46.2 ns
     - -120.1 ps, -39.1 ns
   * - extracted, hold at SS and FF
     - -12.4 and -26.7 ps
     - -37.2 and -34.9 ps
     - -32.4 and -22.5 ps

The route and ECO figures of route-7 and route-8 are the ECO's first read of each; route-9's is our
session's. route-9's worst endpoints are ``completion.pending[116]`` and its neighbours (-120.1 ps).
The ECO, the threshold-voltage stage and sign-off have not been run on route-9.

Not done
--------

- cts-13 has been routed (route-9) but not carried through the ECO and sign-off; the clock slew
  of the lifted chains and the ECO's split buffers is therefore still open in our report.
- The worst setup paths (the completion unit's checks from the context unit's admission registers)
  need an RTL stage or a placement of those registers beside the completion unit; neither was
  tried.
- The ECO's incremental global route still detours unchanged nets across the context SRAM.
- signoff-8 is not a clean-clone run; the release pass (signoff-7) is the last one.
