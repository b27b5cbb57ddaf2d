The release pass from a clean clone
===================================

This record covers the seventh pass, run once from a clean clone of commit 944449b with an empty
build folder: ``make signoff SIGNOFF_ARGS=--record`` (synth-6, place-11, cts-11, route-7, eco-6,
vt-2 and signoff-7), and ``make handoff`` on its final database (handoff-5). The pass is the flow of
297409d and 55aa159 with two changes: the placement and clock stages run at a pinned 3 threads
(f7aca62), and the egress register's constant bits are no longer registers (944449b).

The RTL proof's constant registers
----------------------------------

signoff-6's rtl check left 36 of 30,537 registers unproved, all behind 8 RTL registers without a
partner. Each plane's egress register loaded ``eg_aw_id[4:3]`` with the plane's number and
``eg_w_strb[0]`` with ``send_strobe[0]``, which is always set (``0 <= send_last_byte``). Those
flops had no reset, so the RTL's value was unknown until the first beat, while synthesis tied them
to their constants. In 944449b the constant bits are driven by continuous assignments and the
register holds only the slot and strobe bits 31 to 1. Synthesis gives 132,312 cells (synth-5:
132,744). The bench, coverage and mutants passed on the new RTL before the pass (``signoff run
--only lock,design,bench,coverage,mutants``), and so did ``make model`` (three models pass, twelve
fault copies caught). In signoff-7 the proof pairs every register:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 633 s
           fail pending/*: nothing fails under the pending row wpe:rtl: remove the row
           note: not a full proof: 61 of 96620 compare points rest on 20000 random cycles

The one failing item is the pending row itself, which the commit of the change left standing. So
the clean clone's verdict is SIGNOFF FAIL rather than OPEN, and the row is removed after the run.

Placement, tree and route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS ps
     - Setup TNS ns
     - Hold WNS ps
     - Notes
   * - place-11
     - -0.8
     - 0.0
     -
     - ideal clocks, 38,165 um2, 53%
   * - cts-11
     - -86.7
     - -1.86
     - -2.1
     - 3,567 clock buffers, 5,608 hold buffers, 39,735 um2
   * - route-7, global route
     - -140.8
     - -48.2
     - -18.8
     - no overflow; detailed route 0 violations, 45 min
   * - route-7, extracted (the ECO's first read)
     - -196.8
     - -70.2
     - -12.4 (SS), -26.7 (FF)
     - 1,662 electrical misses
   * - eco-6, extracted after
     - -294.3
     - -80.8
     - -14.3 (SS), -15.0 (FF)
     - 228 electrical misses
   * - vt-2
     - -245.0
     - -50.3
     - -14.3 (SS), -12.9 (FF)
     - 720 cells swapped

The placement of synth-6's netlist differs from place-10's, so the pass did not repeat route-6
(-170.8 ps at global route); route-7's global route is 30 ps better. At the tree stage the worst
path runs from ``context_lookup.adm_valid`` to ``completion.check_imm_flag``. The launching flop is
placed in the west (34.5, 173.1 um), beside the ``ctx_`` ports, and is clocked at 558.4 ps, one of
the latest leaves. Its branch leaves a level-6 buffer in the centre (111.8, 195.2 um) and reaches
its level-7 buffer through two long-wire buffers (``clock_wire_169289`` and
``clock_wire_159288``). The capture flop in the east is clocked at 417.5 ps, so the path loses
141 ps of skew on top of a 180 um crossing.

The ECO's route undoes its own repair
-------------------------------------

eco-6 read route-7's extraction at -196.8 ps, repaired 1,200 slew misses (1,536 buffers on 970 nets,
618 cells resized), repaired setup to -66.5 ps on that extraction and hold with 1,156 buffers,
and then routed every net again. Extracted after, setup was -294.3 ps, 98 ps worse than before
the stage. The worst endpoints moved to ``completion.pending``, on a path from
``coverage.held_id[18]`` whose cells the ECO had not touched. Two of its nets grew in the new route
(the route stage's extraction against the ECO's, our script on the two SPEF files):

.. code-block:: text

   _008590_ 12.7 -> 34.7 fF   (_123262_ AND4x2 at 146.7, 151.5 um)
   _008737_ 13.2 -> 35.2 fF   (_123409_ OR4x2 at 114.9, 176.0 um)

With slews of 153 and 180 ps on them, the next gates take 176 and 197 ps. Over the whole
design the new route lowered the total capacitance, from 322.1 to 309.2 pF, but 90 nets grew by
more than 10 fF, many beside the context SRAM (``context_memory.rdata[77]`` 26.2 to 46.4 fF).
So the full global route of the ECO (55aa159) helps the nets that it repaired and detours a few
others onto the critical paths. The guides of route-7 for the unchanged nets, with an incremental
global route only for the changed ones, were tried in eco-5 and gave the changed nets guides
that ignored the other nets' demand. What remains untried is a detailed route on the kept wires
that takes off, round by round, the wires of every net that the router names in DRT-1231.

Sign-off
--------

signoff-7 ran inside ``make signoff`` on the clean clone's final database (94 minutes for the
sign-off command). Its verdict is SIGNOFF FAIL: 24 checks pass, rtl fails on
its stale pending row alone, and slack, clocks and electrical are open under theirs.

.. code-block:: text

   OPEN  slack        28 of 36 items passed
           fail setup/func/SS: -0.24498 ns, coverage.held_id[18]$_DFFE_PP_/QN to
                completion.pending[99]$_SDFFE_PP0P_/D; 383 of 65202 endpoints miss, by 49.94 ns in all
           fail setup/func/TT: -0.011203 ns; 36 of 65202 endpoints miss
           fail hold/func/FF: -0.012646 ns, plane[0].ingress.lk_imm[30]$_DFFE_PP_/QN to
                plane[0].ingress.port_data[383]$_DFF_P_/SI; 160 of 65192 endpoints miss, by 0.4206 ns in all
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.075839 ns (at most 0.04715),
                context_lookup.write_word[97]$_DFFE_PP_/CLK at 0.5742, mean 0.4983; 120 of 6235 port registers over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 210 pins over; worst completion.predecessor[1788]$_DFF_P_/SI 0.4838 ns
   PASS  drc          3 of 3 items passed (154 of 768 windows)
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VDD 1.3711 %, drop/VSS 1.3997 % (at most 3)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7
   * - setup at SS, WNS and TNS
     - -250.8 ps, -13.77 ns (457)
     - -245.0 ps, -49.94 ns (383)
   * - setup at TT
     - met
     - -11.2 ps (36)
   * - hold at SS, TT, FF
     - -28.0, -20.9, -23.9 ps
     - -14.3, -11.8, -12.6 ps
   * - hold TNS at FF
     - -0.41 ns (139)
     - -0.42 ns (160)
   * - slew pins over at SS
     - 75 and 4 ports
     - 210, no port
   * - port registers over 47.2 ps at SS
     - 1 (74.6 ps)
     - 120 (75.8 ps)
   * - RTL proof
     - 36 registers differ
     - every register paired
   * - power at TT
     - 200.3 mW
     - 200.1 mW
   * - SLVT share, final
     - 12.3%
     - 11.5%

The port registers over the window are the ``ctx_`` port registers of ``context_lookup``, in the
west-mid band, on the same late branch as ``adm_valid`` at the tree stage. Our port-window session
on the final database and the reports' SPEF gives the same figures (75.8, 61.9 and 53.5 ps, and 120,
117 and 68 registers over at SS, TT and FF). The mutant check passes with five survivors (19, 91,
94, 98 and 102); commit 738988f adds bench tests that catch 91, 98 and 102, and 19 and 94 were read
as equivalent.

Our reports: the clock report passes at every corner (clk_core registers at SS 460.6 to 574.2 ps,
mean 498.3 ps, skew 113.5 ps; SRAM advance at FF at least 56.5 ps). The slew report fails at TT on
5 tree pins and at FF on 9 (worst 82.5 ps at TT, at ``clkbuf_1_0_0_clk_core_regs/A``, the first
level below the root). Every register clock pin is within 60 ps at TT (59.9 ps), and SS meets its
87 ps (86.1 ps). Utilization is 55.9% with macros.

Release checks
--------------

On 0267b68, which removes the rtl row and carries signoff-7's figures and the bench of 738988f,
``signoff run signoff/wpe.toml --release`` read signoff-7's databases (87 minutes). It ends SIGNOFF
FAIL with 26 checks passing, rtl, record (21 of 21 figures within 2%) and goals among them, and
slack, clocks and electrical failing, since the release bars allow nothing open. The mutant check
there leaves only survivors 19 and 94. The sign-off command without ``--release``, on the same commit and
databases and beside it (91 minutes), ends SIGNOFF OPEN: 26 pass, and slack, clocks and electrical
are open under their rows.

Not done
--------

The three misses of setup, hold and electrical were not worked in this pass, which only ran the
committed flow once for the release. The ECO's full global route and the late west-mid clock
branch, read above, are the next fixes.
