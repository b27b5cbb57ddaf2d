Clock wires, gate copies by span, and the ECO routed again
=========================================================

signoff-2 failed its clock-slew figures on two nets that the tree stage had already shown.
One gate copy (``plane[2].ingress.egress_gate.gate_copy7``) served 24 registers spread over
70 x 60 um, and its leaf net reached 223 ps of slew at the registers. One tree buffer
(``clkbuf_7_79__f_clk_core_regs``, at x = 113 um) drove 13 leaf buffers at the west edge, and
their inputs saw 215 ps. The same long wire made the worst hold path of signoff-2 at FF (-96.3
ps), since the capture flop was clocked 74 ps late on that wire.

What changed
------------

Gate copies are now split until a copy serves at most 24 registers *and* its registers fit in a
20 um square. The log of place-7 gives::

    clock gates: 1437 copies added, at most 24 registers and 20 um each

After the tree is built, ``flow/cts/clock_wires.tcl`` walks every tree net. A tree buffer whose
loads all lie more than 60 um away is moved to their centre. Loads still more than 60 um from
their driver are grouped by place (20 um groups), and each group gets a BUFx12 at its centre.
A single wire longer than 80 um gets repeaters. A first version put a chain of buffers every
45 um and raised the latest register's arrival at SS from 583.6 to 745.6 ps on the cts-2 tree,
so it was replaced before any run was kept. On the cts-2 tree, the kept version moved 8 buffers and added
17, raised the latest arrival from 583.6 to 594.0 ps and the median from 499.0 to 511.2 ps,
and left no clock pin over the SS limit in the placement estimate. The tree builder's own
``wire`` buffers (one, ``wire5477``) are tree buffers for this pass too. cts-3 missed that one,
and its leaf net gave the worst hold path of that run (-50.1 ps, 63 ps on the wire).

The SRAM hang stopped cts-3 once with no tree net early enough for ``coverage.bank[0]``,
because the correction for a far net's wire had grown past every candidate. The earliest net is
now taken in that case, and the advance check at the end still decides.

An attempt to let late gate groups take their clock from one tree level up diverged (groups
from -38 to +52 ps in the first round, -97 to +359 ps in the fifth) and was stopped and backed
out. The tap one level up is often far from the gate.

Results at the tree stage
-------------------------

Figures from ``make cts`` at 8 threads and ``make reports ESTIMATE=1`` on ``5_cts.odb``
(wires estimated from placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 (6aee2bc)
     - cts-4 (2c98a6f)
   * - Setup WNS, TNS at SS after repair
     - -104.3 ps, -23.2 ns
     - -114.5 ps, -12.3 ns
   * - Hold WNS, TNS after repair
     - -6.6 ps, -0.1 ns
     - -34.9 ps, -2.6 ns (scan hops between write masters)
   * - Hold buffers
     - 9,217
     - 16,052
   * - Clock gates (copies included)
     - 1,200
     - 1,870
   * - ``clk_core`` register insertion at SS, min, mean, max
     - 479.6, 539.9, 638.9 ps (signoff-2, extracted)
     - 457.4, 506.0, 564.9 ps (spread 107.5 ps)
   * - Worst register clock-pin slew at TT
     - 229.3 ps (signoff-2, extracted)
     - under 60 ps; 82.6 ps at SRAM clock pins
   * - SRAM advance at SS, least and mean
     - 113.0 ps least (signoff-2)
     - 145.2 ps, 192.5 ps

The register tree is tighter, and the register clock pins meet the TT limit in the estimate. The
SRAM clock buffers are now the worst of the tree: BUFx4 cells at the end of tap wires up to 231
um long, with 233 ps at their inputs at TT. The SRAM advance grew, and the five worst setup
endpoints of cts-4 are staging and coverage SRAM address and write-data pins.

The hold buffer count rose by 6,800. We have not traced which paths took them. The worst
remaining misses are scan hops between ``master[2]`` and ``master[1]`` with 95 ps of skew at FF.

ECO
---

The ECO stage now routes every net again after its edits. With the touched nets' wires alone
taken off, a second run on route-2 (6 threads) with the route stage's guides put back on 153,812
untouched nets showed no "pin not visited" line, but it reached 2,624,585 violations at 30% of
the first iteration, as eco-1 had (2,624,754). It was stopped there. The stage also takes over
two SRAM fixes that belong to the tree stage, since the tree stage was not run again: the SRAM
clock buffers become BUFx16f, the long tap wires get repeaters from the same clock-wire pass,
and a macro more than 55 ps ahead of its own registers at FF gets a BUFx4 delay stage for every
20 ps of excess. On the cts-4 database (placement estimates, 2 threads) the BUFx16f and the
repeaters changed the advances at FF to 8.1 to 134.8 ps. With 15 ps assumed per stage the delay
stages brought the ten large ones to 43.5 to 60.6 ps, since a stage takes 18 to 20 ps at FF,
hence 20 ps in the stage. ``plane[3].ingress.staging_even`` is left 8.1 ps ahead once its
tap wire has repeaters, and its input hold is left to the ECO's hold repair.

The ECO in this form did not run in this pass. With route-3 finished, the time left was not
enough for the ECO's second route and a sign-off run after it. signoff-3 therefore signed the
routed database (``make signoff FINAL_FROM=6_route``), and its hold and electrical figures are
without the ECO.

Route and sign-off
------------------

route-3 (12 threads) routed with no global-route overflow and no router violation, in 89
minutes (79 of them in detailed routing). At global route, setup read -234.6 ps (TNS -108.8 ns)
and hold -98.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (6aee2bc)
     - signoff-3 (2c98a6f)
   * - Setup WNS, TNS at SS
     - -230.5 ps, -138.3 ns, 2,231 endpoints
     - -314.2 ps, -158 ns, 2,384 endpoints
   * - Hold WNS at FF, at SS
     - -96.3 ps, -77.3 ps
     - -77.9 ps (2,069 endpoints), -95.2 ps (1,343)
   * - ``clk_core`` register insertion at SS, min, mean, max
     - 479.6, 539.9, 638.9 ps
     - 498.6, 545.0, 653.6 ps
   * - Worst clock-pin slew at TT
     - 229.3 ps
     - 82.9 ps
   * - Worst slew inside the tree at SS
     - 231.3 ps
     - 340.0 ps (``sram_clock_buffer_11/A``)
   * - SRAM advance at FF, at SS (least)
     - 58.3 ps, 113.0 ps
     - 45.0 ps, 106.3 ps
   * - Static IR drop, VDD and VSS
     - 4.03%, 4.27%
     - 1.38%, 1.42%
   * - Signal slew at SS, capacitance
     - 1,907 pins, 1 output
     - 2,012 pins, 8 outputs
   * - Port registers from the mean arrival at SS
     - 98.9 ps, 160 over 47.2 ps
     - 108.6 ps, 233 over 47.2 ps
   * - Power at TT (estimate)
     - 197.4 mW
     - 207.6 mW

signoff-3 ended with SIGNOFF FAIL after 136 minutes. Its open checks are slack, clocks,
electrical and rtl, and ir failed only on its pending row, which is now removed.

The long-wire pass did its job at the register clock pins (229.3 to 82.9 ps at TT), and the new
grid meets the drop limit. The register spread at SS is 155.0 ps on the routed tree where the
estimate gave 107.5 ps, so the routed clock wires still differ from the estimate by up to 90 ps
in arrival. Setup got worse. The worst path (``context_lookup.adm_imm_flag`` to
``completion.check_imm_flag``, -314.2 ps) is logic from the context unit in the centre to the
completion unit in the east, and its launch clock is late on one wire of the top of the
register tree::

     4   56.5186    0.0325    0.0609    0.2429 ^ clkbuf_1_1_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
     1    9.4567    0.0297    0.1377    0.3807 ^ clkbuf_2_2_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)

The capture side takes 65.5 ps over the matching wire of the other half, so this one net costs
the path about 72 ps, and every register under ``clkbuf_2_2_0`` is launched late by as much
(239.1 ps of slew at its input at SS). ``clkbuf_2_2_0`` is only 49 um from its driver, but the
SRAM hang tapped the clock buffers of two macros (``sram_clock_buffer_9`` and ``_11``) onto the
same net, 113 and 106 um away, and their wires load the top of the register tree. The hang runs
after the clock-wire pass, so the pass never saw them. In the ECO the pass does run after the
hang, but its repeater for a 110 um tap sits halfway, which still leaves 55 um on the tree net.
The hang should take taps near the macro, or put the first buffer beside the tap.
The same path also carries 189 ps
in one BUFx3 whose input has 107 ps of slew behind an INVx3 driving 38 fF
(``adm_imm_flag``'s fanout). The worst hold at SS is a staging SRAM's read data into the egress
registers, which the SRAM advance makes early.

After signoff-3, ``make eco`` ran on route-3 and stopped at its first extraction. The SPEF
reader rejected the net of a tree buffer that the clock-wire pass had moved
(``clknet_6_38_0_clk_core_regs``), since extraction wrote it with an empty ``*CONN`` section. The
stage now takes the wires off every net of a new, resized or moved cell before it extracts. A
copy of the stage up to its first figures then ran on route-3 (8 threads) and read, with those
nets timed without wires::

    before: setup_wns_ss_ps -244.7 setup_tns_ss_ps -93429.0 hold_wns_ss_ps -83.7
    hold_tns_ss_ps -12390.6 hold_wns_ff_ps -54.5 hold_tns_ff_ps -6994.0

The rest of the stage (repair, second route, extraction) has not run.
