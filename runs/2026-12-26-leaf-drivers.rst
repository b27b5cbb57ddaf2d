Leaf-cluster drivers, the split copy, and the nets across the context SRAM
===========================================================================

This record covers the ninth pass and the trials around it. The tree stage of 2f77c3e moves the
drivers of leaf-buffer clusters to their clusters and makes the long-wire pass run after both
centring passes; its ECO places a split clock buffer midway to the half it takes. We ran:

- cts-14: that tree stage on place-11 (the release pass's placement), in a build folder of our
  own, judged at the tree stage;
- eco-8 and vt-4: the ECO of 2f77c3e and the threshold-voltage stage on route-9 (cts-13, the tree
  of 96d7026), in the build folder of route-9, with our reports on the final database; sign-off
  was not run on them;
- signoff-9: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 2f77c3e with an empty
  build folder (place-12, cts-15, route-10, eco-9, vt-5), the clean-clone run that the closure
  work asks for;
- global-route sessions of our own on cts-15 and cts-13, and a change to the completion unit's
  check logic (1d19508), synthesized and placed in a build folder of its own (place-13, on the
  change before its assertion was added; synthesis ignores the assertion).

Drivers of leaf-buffer clusters
-------------------------------

Our extraction of route-9 (``flow/reports/slew.tcl`` on route-9's routed database, 12 threads
route, extracted in our session) read 32 clock-tree pins over 60 ps at TT and 34 at FF, none at
SS. They were the inputs of leaf buffers: ``clkbuf_leaf_2_clk_core_regs/A`` at 66.7 ps at TT, on
``clknet_7_17__leaf_clk_core_regs``, whose driver, a BUFx16f, stood at x = 53.5 um, at the east
edge of ``plane[2].ingress.staging_even``, with its eight leaf buffers 45 um away to the west and
below the macro. Seven level-7 drivers stood on that column, where the builder's branch points
fell on the staging SRAMs. ``clkbuf_0_clk_core/A`` was 82 um from the last buffer of its chain
from the root, because ``centre_trunk_buffers`` had moved it after ``repeat_clock_wires`` had
placed the chain.

``centre_leaf_drivers`` (``flow/cts/clock_wires.tcl``) moves a tree buffer that drives five or
more buffers, with all its loads in a 40 um box, to their middle when it stands more than 15 um
from it; both centring passes now run before ``repeat_clock_wires``, which gives any wire that a
move made long its buffers. A first version counted only nets that drive buffers alone; it left
``clkbuf_7_0__f_clk_core_regs`` in place (twelve leaf buffers and ``passthrough.pt_out[0]``,
23 um away, 63.7 ps at TT on placement estimates), so registers on the net count in the box.

.. list-table::
   :header-rows: 1

   * - Tree stage on place-11
     - cts-13 (96d7026)
     - cts-14 (2f77c3e)
   * - worst clock-tree input on placement estimates after balancing, TT
     - 71.4 ps (``clkbuf_leaf_39_clk_core_regs``)
     - 57.5 ps (``clkbuf_leaf_71_clk_core``)
   * - the same at SS (87 ps limit)
     - 73.8 ps
     - 67.4 ps
   * - drivers moved; wire buffers
     - -; 22 on 23 nets
     - 40 leaf drivers; 14 on 18 nets
   * - chains lifted; register spread at SS after the lift (estimate)
     - 12 of 16; 91.6 ps
     - 4 of 10; 95.7 ps
   * - setup WNS, TNS at SS; hold WNS; hold buffers
     - -41.2 ps, -2.27 ns; -4.0 ps; 4,699
     - -37.5 ps, -2.03 ns; -6.4 ps; 5,121

cts-15, the same stage in the clean clone, read -37.5 ps, -2.03 ns (TNS 0.8 ps apart), -6.4 ps and
5,121 hold buffers.

The split copy midway
---------------------

On signoff-8 the ECO's split copies stood at the centre of the half of the loads that they took,
so the whole distance went onto their input nets: ``clkbuf_4_9_0_clk_core_regs_split/A`` read
90.0 ps at TT, 73 um from its feed. In 2f77c3e the copy stands midway between the driver and that
centre. eco-8 ran this ECO on route-9 (cts-13's tree, which still had the leaf drivers at the
macro edge):

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - eco-7 and vt-3 (signoff-8, route-8)
     - eco-8 and vt-4 (route-9)
   * - extracted before the ECO
     - -180.8 ps, -46.2 ns
     - -120.1 ps, -39.1 ns
   * - clock nets split
     - 4 (on route-8's extraction)
     - 11
   * - after the ECO (routed, extracted)
     - -191.5 ps, -46.7 ns
     - -107.1 ps, -10.51 ns
   * - hold after the ECO, SS and FF
     - -6.7 ps; -16.1 ps
     - -6.3 ps; -18.7 ps (TNS -0.50 ns)
   * - electrical misses after the ECO (the ECO's own count)
     - 135
     - 112
   * - cells added by the ECO
     - 7,393
     - 6,709
   * - after the threshold-voltage stage
     - -157.5 ps, -17.7 ns (763 swaps)
     - -65.6 ps, -2.34 ns (861 swaps), worst ``completion.check_imm_flag``
   * - clock-tree slew on the final database (our report), TT
     - 8 pins over 60 ps, worst 90.0 ps
     - 7 pins over, worst 91.8 ps (``clkbuf_leaf_183_clk_core_regs/A``)
   * - the same at FF and SS
     - 12 over at FF; 3 over 87 ps at SS
     - 11 over at FF (93.6 ps); 7 over 87 ps at SS (93.8 ps)
   * - ``clk_core`` registers at SS (our report)
     - 456.0 to 548.7 ps, spread 92.7 ps
     - 439.9 to 537.5 ps, spread 97.7 ps

No split copy is among eco-8's pins over the limit. The seven pins are the leaf buffers of
``clknet_7_64__leaf_clk_core_regs``: a driver at x = 53.5 um and its leaf buffers 45 um west,
across ``plane[1].ingress.staging_even``. The net was not split (under 55 ps at SS on route-9's
extraction) and read under 62 ps at TT there; the ECO's new global and detailed route of every net
gave it the 90 ps. cts-14's leaf-driver pass moves that driver to its cluster (46.4 um).

Route-10 and the nets across the context SRAM
---------------------------------------------

route-10, the clean clone's route stage on cts-15, read -178.4 ps and -51.0 ns at global route
(route-9: -65.3 ps, -14.9 ns) and -244.7 ps and -72.5 ns extracted (route-9: -120.1 ps,
-39.1 ns), although cts-15 had the better tree-stage figures. The worst path runs from
``coverage.held_id[27]`` to ``completion.pending[112]`` (our session on route-10's database and the
ECO's first extraction): its net ``_008576_``, from an OAI21x1 at (147.6, 165.2) um to an OR5x1 at
(115.5, 176.3) um, crosses the context SRAM (x 119.7 to 136.4 um) and carried 34.1 fF, against
8.8 fF on route-9, where the two cells stood at the same places. Its global-route guides were 165
boxes over 358.5 um in route-10 and 24 over 74.7 um in route-9; the OR5x1 took 194.9 ps against
54.1 ps.

Global-route sessions of our own (the route stage's settings, one thread, no repair):

.. list-table::
   :header-rows: 1

   * - Database
     - route stage (12 threads)
     - our session (1 thread)
   * - cts-15
     - -178.4 ps, -51.0 ns; ``_008576_`` 358.5 um; 7 extra iterations to remove overflow
     - -76.6 ps, -17.2 ns; ``_008576_`` 66.7 um; no extra iteration
   * - cts-13
     - -65.3 ps, -14.9 ns; ``_008576_`` 74.7 um; 5 extra iterations
     - -139.4 ps, -45.3 ns; ``_008576_`` 283.3 um; no extra iteration

So the detour is not the thread count's doing, nor that of the extra iterations: small changes of
the tree or of the thread count move the global router's choice for the nets across the context
SRAM, and one detour on the completion unit's pending logic is worth 100 ps or more. The setup
figure of a pass is therefore decided by how the global router treats those nets, and the fix
belongs to the placement of the logic around the context SRAM (the cones that straddle it), not
to the router's settings. A region adjustment of the global router over the macro
(``set_global_routing_region_adjustment`` on M5 to M7) was tried once on cts-15 and did not get
past the command in 14 minutes; it was stopped, so it gave no figure.

The completion unit's check flags
---------------------------------

signoff-8's setup report (mode func, SS) starts its violated paths with
``context_lookup.adm_imm_flag`` to ``completion.holder_check_epoch[1]`` at -157.5 ps and to
``completion.check_error`` at -154.9 ps, and vt-4 ends at ``completion.check_imm_flag`` (-65.6 ps).
The path runs from the admit's immediate write through the fetch, the multiplexer of the next
check ID, the decode of 256 messages and the reduction of the next-state flags. The change in
``rtl/wpe_completion.sv`` (1d19508) reads the three flags for the candidate and for the
message under check from the flag flops, applies the same cycle's context write, bank error and
admit by comparing their IDs with that one message's ID, and lets the fetch pick between the two
reads last. The record path and every cycle count are unchanged (the bench's figures are equal,
among them ``bench_b_to_record_cycles`` = 10).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-12 (2f77c3e, clean clone)
     - place-13 (the change, a build of its own)
   * - completion unit, cells after synthesis
     - 19,819
     - 20,584 (20,637 with the assertion, 1d19508)
   * - setup before placement repair (ideal clocks)
     - -570.9 ps, -100.4 ns (``completion.pending[15]``)
     - -417.4 ps, -41.7 ns (a plane's read buffer)
   * - after repair; resized cells
     - -0.8 ps, -0.8 ps; 1,201
     - -1.1 ps, -4.5 ps; 790
   * - slack at ``holder_check_epoch``, ``check_epoch``, ``check_error``, ``check_imm_flag``
     - 1.5, 46.7, 1.9, 1.6 ps
     - 45.9, 87.5, 80.3, 97.7 ps

The change passes ``signoff run --only lock,design,bench,coverage,mutants`` (bench 15 of 15,
mutant survivors 19 and 94 only, as before) and ``make model``. Probes of our own on the new read
(each a copy of the file run through ``make bench``): with the context compare, the error compare
or the immediate compare left out, or the epoch taken without the context write, every bench run
still passes; the bench never has those updates in the cycle that reads the same message. With
the fetch's choice left out it fails. The change therefore carries an assertion that each read
equals the next-state value of the message it reads, in every cycle whose read the check keeps;
with one read inverted, three bench runs stop on that assertion. The four survivors stand as a
weakness of the bench: they were read as unreachable by the protocol (an ID is admitted again only
after its record has been accepted, and the context write comes before the message can be
pending), not proved. place-14 and cts-16 are 1d19508 itself (assertion in) in the same build folder: placement -0.4 ps,
-1.0 ps; tree stage -38.9 ps, -2.33 ns at SS, hold -16.2 ps on one endpoint, 4,553 hold buffers.
cts-15's worst endpoint was ``completion.check_imm_flag`` (-37.5 ps); cts-16's ten worst are the
enables of ``plane[1].ingress.read_buffer[1].entry[0]``'s clock-gate copies (-38.9 ps) and none
is in the completion unit. Our one-thread global route of cts-16 reads -74.1 ps, -20.2 ns, with the
staging SRAMs' address pins worst (``plane[0].ingress.staging_odd.memory/addr_in[4]``); the same
session on cts-15 read -76.6 ps, -17.2 ns with ``completion.check_imm_flag`` among the four worst
(-68.9 ps). The change has not been through detailed routing, the ECO or sign-off.

``make xcheck`` (Icarus) could not elaborate 1d19508: it takes no variable index into the bank
arrays followed by a part select (``cv_id[flag_id[f][1:0]][ID_WIDTH-1:2]``, six elaboration
errors). The commit after it writes the bank error as a compare per bank, the form of
``error_select``; with it ``make xcheck`` and ``make xcheck-selftest`` pass, ``signoff run --only
lock,design,bench,coverage,mutants`` passes (survivors 19 and 94), and the completion unit
synthesizes to 20,589 cells (synth-8; 35,599 um2 for the block). place-14 and cts-16 are of
1d19508, not of that form.

signoff-9
---------

``make signoff SIGNOFF_ARGS=--record`` in the fresh clone of 2f77c3e: build 154 minutes, sign-off
93 minutes. Verdict SIGNOFF FAIL: 25 checks pass; clocks fails on the port-register window at SS;
slack and electrical are open under their rows. make signoff's own targets: build, cells-all,
xcheck and scan-sim pass, reports fails (clock slew on 2 tree pins).

.. list-table::
   :header-rows: 1

   * - Figure (signoff-9 unless named)
     - Value
   * - setup at SS
     - -49.7 ps, TNS -1.38 ns on 110 endpoints (``context_lookup.adm_valid`` to
       ``completion.holder_check_epoch[1]``); TT +77.7 ps, FF +132.6 ps
   * - hold
     - SS -2.4 ps on 1 endpoint; TT -3.4 ps on 2; FF -10.5 ps on 37 (TNS -0.13 ns)
   * - stages
     - eco-9: -244.7 ps before, -114.1 ps and -23.4 ns after, hold SS -2.4 ps and FF -9.6 ps, 4,037
       cells added, 127 electrical misses (the ECO's count); vt-5: 759 swaps, -49.7 ps, -1.39 ns
   * - port-register window
     - 48.3 ps at SS (2 of 6,235 over 47.2 ps), 38.9 ps at TT, 33.3 ps at FF
   * - ``clk_core`` registers (our report)
     - SS 437.4 to 565.6 ps, mean 476.2, spread 128.1 ps; TT 334.6 to 433.0; FF 275.3 to 357.8
   * - clock slew (our report)
     - 2 tree pins over at every corner (``clkbuf_leaf_219_clk_core/A``, 112.5 ps at TT, 115.5 ps
       at SS); register clock pins 47.2 ps at TT, 51.2 ps at SS, 45.8 ps at FF; sign-off's own
       clock-pin slew at TT 31.7 ps
   * - electrical
     - 114 pins over 320 ps at SS (worst ``plane[2].ingress.at_close/D``, 559.7 ps), 24 at TT, 33 at
       FF
   * - DRC, LVS
     - pass (kit deck on 154 of 768 windows), pass
   * - IR drop, power
     - 1.38% VDD, 1.40% VSS; 199.8 mW at TT (estimate)
   * - cells
     - banned 0 in every netlist; SLVT 11.0% synthesized, 11.5% final; utilization 55.9%
   * - RTL proof, gate-level simulation, mutants
     - pass (30,468 of 30,529 next states proved, 64 random runs without a difference); 22 of 22;
       29 of 30 and 19 of 20 caught

The two tree pins over the limit are the inputs of leaf buffers of ``delaynet_270_clk_core``: a
gate-balancing BUFx16f at (116.3, 133.9) um, west of the context SRAM, drives them at x = 142 um,
east of it. The port-register window passed at signoff-8 (45.7 ps) and misses here by 1.1 ps on two
registers; the register spread at SS grew from 92.7 to 128.1 ps, with the latest register at
565.6 ps. We have not traced which branch carries the late registers.

Open after this pass
--------------------

- Setup: 1d19508 (the check flags) through the rest of the flow; then the completion unit's pending
  logic whose nets cross the context SRAM.
- The port-register window at SS and the late registers behind it.
- Clock nets across a macro: ``delaynet_270_clk_core`` across the context SRAM on signoff-9, and on
  eco-8 the leaf-cluster net across a staging SRAM that the ECO's route of every net made slow.
- Hold at SS, TT and FF (small), and the 114 slew pins at SS, among them the clock-gate SE pins on
  one buffer.
- The four probe mutants of the check-flag read that the bench does not kill (above).
