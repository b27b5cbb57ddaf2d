# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The latest pass is signoff-8: `make signoff SIGNOFF_ARGS=--record` on
commit 9f0c028, in a build folder of its own seeded with the release pass's synthesis and placement
(place-11), with the tree stage of 6c81cf5 (cts-12), route-8, the ECO of 9f0c028 (eco-7) and vt-3.
Its verdict is SIGNOFF FAIL: 25 checks pass, DRC, LVS and the RTL proof among them; clocks passes
every item (the port-register window at every corner for the first time: 45.7 ps at SS, 34.5 ps at
TT, 30.4 ps at FF) and failed only on its pending row; with the row removed (b038b88) the clocks
check alone passes, 16 of 16, on the same databases (`signoff run --only clocks`, the whole command
not run again). Slack and electrical are open under their rows. Setup at SS misses by 157.5 ps (TNS -19.06 ns on 638
endpoints) and is met at TT; hold misses by 6.7 ps at SS and 11.1 ps at FF and is met at TT; 100
pins are over the slew limit at SS. Our own reports fail on clock slew on 8 tree pins at TT. Setup
at SS has now been missed by six passes with different fixes (-314.2, -137.6, -250.6, -250.8,
-245.0 and -157.5 ps); the best figure is still signoff-4's. Release 1.0 remains the block of
signoff-7 (clean clone of 944449b), see [Release 1.0](#release-10).

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test. Two have come since. 944449b,
from signoff-6's RTL proof: the egress register's constant bits (each plane's `eg_aw_id[4:3]` and
`eg_w_strb[0]`) are driven by assignments instead of flops without a reset; the synthesized area
was 35,486 um2 after it (synth-6). The second, from signoff-8's setup report (worst path
`context_lookup.adm_imm_flag` to `completion.holder_check_epoch[1]`, -157.5 ps at SS): the
completion unit reads its three check flags from the flag flops and lets the fetch choose last
(see runs/2026-12-26-leaf-drivers.rst). Its cycles are unchanged, and it adds 818 cells to the
completion unit (20,637 cells; 35,591 um2 synthesized, synth-7). It has been synthesized and
placed (place-13, on the change before its simulation assertion was added, 20,584 cells in the
unit), not yet carried through the tree stage, routing or sign-off.

## Targets and results

Figures from the sign-off run signoff-8 (`make signoff SIGNOFF_ARGS=--record` on commit 9f0c028 in a
build of its own from place-11: vt-3 on eco-7 on route-8, extracted parasitics) unless another run
is named; our own checks ran inside it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -157.5 ps, TNS -19.06 ns on 638 endpoints (`context_lookup.adm_imm_flag` to `completion.holder_check_epoch[1]`); met at TT (+72.0 ps); best so far -137.6 ps (signoff-4, TNS -45.6 ns) | signoff-8, 9f0c028 |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -11.1 ps, TNS -0.07 ns on 32 endpoints (worst `ctx_data[7]` to `context_lookup.write_word[7]`); met at TT (+1.1 ps); SS -6.7 ps on 97 | signoff-8, 9f0c028 |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-8 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-8 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass; 2 survivors (19 and 94, read as equivalent) | signoff-8 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes (22 of 22) | signoff-8 |
| RTL proof | every register's next state equal to the RTL | every register paired; 61 of 96,620 compare points rest on 20,000 random cycles | signoff-8 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | `cells-all` in signoff-8 |
| SLVT share of standard cells | at most 32% | 11.0% synthesized, 11.2% final (the threshold-voltage stage swapped 763 cells) | `cells-all` in signoff-8 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,312 cells, `FENCE_ENTRIES` = 32 | synth-6, 944449b |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 56.3% after the tree, repair and routing | `reports` in signoff-8 |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 router violations | route-8 and eco-7 |
| DRC, LVS | clean | both pass (kit deck on 154 of 768 windows) | signoff-8 |
| Static IR drop per rail | at most 3% | 1.37% VDD, 1.40% VSS at the 258 Pad crossings per rail | signoff-8 |
| Power at TT, sustained workload | (reported) | 200.2 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-8 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 59.6 ps at register clock pins at TT and 62.1 ps at SS; inside the tree 90.0 ps at TT (`clkbuf_4_9_0_clk_core_regs_split/A`), 8 tree pins over at TT, 12 at FF and 3 at SS (97.3 ps) | `reports` in signoff-8 |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | 45.7 ps at SS, 34.5 ps at TT, 30.4 ps at FF; none of 6,235 over | signoff-8's clocks check |
| Clock insertion, `clk_core` registers at SS | (reported) | 456.0 to 548.7 ps, mean 489.3 ps, spread 92.7 ps | `reports` in signoff-8 |
| SRAM clock advance at FF | at least 45 ps | at least 54.6 ps | `reports` in signoff-8 |
| CI | 20 minutes | passed in 871 s at the landing of bfd4054 (the machine's CI) | `.ci/run` |

Figures name their run in [runs/](runs/README.rst).

## Tools

The project needs, on `PATH`: the machine's `signoff` command (the sign-off of this project; only
its SIGNOFF PASS signs the block off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, and rumur for `make model`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow`); no kit file is copied into the repository.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | builds the top-level testbench with Verilator and runs its eleven runs |
| `signoff run signoff/wpe.toml --only lock,design,bench` | the sign-off of the sources and the bench (the test command of CI) |
| `make model` | the two Murphi models and their fault copies (outside CI, about 10 minutes on two threads) |
| `make synth` | the approved cell list, synthesis with scan flops and clock gates, cells per unit and the list check |
| `make cells-selftest` | shows the list check failing on a netlist with a banned cell |
| `make place` | floorplan, power grid and placement, with placed timing in `build/pnr/4_place.json` |
| `make xcheck`, `make xcheck-selftest` | the four-state Icarus check of the outputs after reset, and the same check failing without a core reset |
| `make checks`, `make checks-fail` | the floorplan and scan targets on the placed design, and their check failing on a spoiled copy |
| `make cts`, `make route`, `make eco`, `make vt`, `make final` | clock tree with gate copies and gate trees of one buffer, root buffers, long-wire buffers, gate balancing, SRAM clock taps and delay stages, scan reorder and repair; global and detailed routing; SRAM delay stages, port buffers, electrical, setup and hold repair on the extracted routing (extracted in sessions of their own), then the route stage's global route rebuilt before repair, an incremental global route of the nets that repair changed, and a detailed route of every net; setup repair by threshold-voltage swaps alone on the routed database; fill, GDS and hand-off SDCs from that database (`FINAL_FROM=6_eco` or `FINAL_FROM=6_route` signs an earlier database instead) |
| `make tree-picture` | the clock-tree picture `runs/wpe_clock_tree.png`, each register coloured by its arrival at SS |
| `make scan-sim`, `make scan-sim-fail` | the scan-shift simulation through all eight chains of the final netlist, and its failing copy |
| `make reports`, `make reports-fail` | our clock (insertion delay, skew, SRAM advance), clock-slew and utilization reports on the final layout, and their failing copies |
| `make west-strip` | the standard-cell area and port cells in the west strip beside each plane tile, on the final database (a report for the design review) |
| `make cells-all` | the approved-list and SLVT check on every netlist from synthesis to the final one |
| `make handoff` | GDS, routed database, LEF, Liberty at SS, TT and FF, netlist with port buses, SPEF and the SDC of each mode, from the final database into `build/handoff` with a manifest (about 7 minutes) |
| `make signoff` | rebuilds everything to GDS and runs `signoff run signoff/wpe.toml` (both modes) beside the checks above; ends with a table in `build/signoff/summary.txt` (hours) |
| `bash .ci/run` | what CI runs |

`build/` may be a link to a cache folder. Each stage saves its database and runs again only when its
inputs' content changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | our models of the four kit SRAMs, with the LEF's pins |
| `tb/`, `tests/cases/` | the top-level testbench and the reference model's case files |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | cell list, synthesis, constraints, floorplan, pins, power grid, placement, scan stitching, clock tree, routing, final stage, layout checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the record of each run that decided something |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-8:

- Setup at SS is -157.5 ps (TNS -19.06 ns on 638 endpoints); TT is met. The worst path runs from
  `context_lookup.adm_imm_flag` to `completion.holder_check_epoch[1]` with 994 ps of data path at
  SS, so even with the two flops clocked alike it would miss by about 81 ps. Part of it is a net
  across the context SRAM that the ECO's global route detoured (74.9 um routed in route-8, 164.6 um
  after the ECO, 13.6 to 34.2 fF), although its pins did not change: the incremental global route
  reroutes nets on the edges that the new cells overflow. The completion unit's check logic from
  the context unit's admission registers wants an RTL stage or those registers placed beside it.
  Six passes with different fixes have missed setup (-314.2, -137.6, -250.6, -250.8, -245.0 and
  -157.5 ps); the best is signoff-4's -137.6 ps.
- Hold misses by 6.7 ps at SS (97 endpoints, worst an SRAM output into
  `plane[0].ingress.buffer_data[81]`) and by 11.1 ps at FF (32 endpoints, TNS -0.07 ns, worst the
  input `ctx_data[7]` into `context_lookup.write_word[7]`); TT is met.
- Slew on 100 signal pins at SS (worst 427.6 ps, at the scan input of
  `completion.predecessor[1788]`), 36 at TT and 43 at FF.
- Clock slew is over 60 ps on 8 tree pins at TT (worst 90.0 ps at
  `clkbuf_4_9_0_clk_core_regs_split/A`), 12 at FF and 3 over 87 ps at SS. They are the inputs of
  buffers that the ECO's split added and of chains that cts-12 lifted onto a level-3 net without
  repeaters. Commit 96d7026 lifts through repeaters and bounds the slew of a lift; its tree stage
  (cts-13) reads 76.7 ps at worst at SS on estimates, and its route (route-9) -65.3 ps and
  -14.9 ns at global route and -120.1 ps and -39.1 ns extracted (route-8: -124.8 and -180.8 ps),
  but it has not been carried through the ECO to sign-off.
- The block is 132,312 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 58,692 of it (synth-6).
- The pipeline model's two newest counterexamples (`ADMIT_HOLDER`, `TAKE_CLEARS_PENDING`) have no
  bench test yet.
- Two mutants survive the bench: 94 (`plane[2].ingress.answer_valid` inverted, which loads the
  entry one cycle later with the same value) and 19 (a register file's write clock inverted, whose
  writes the coverage pipeline forwards anyway). Both were read as equivalent, not proved.
- The block is flat, so the flat-timing check across a hierarchy does not apply.

## Release 1.0

Release 1.0 is the block of signoff-7, and its views are those of handoff-5 (`make handoff` on
signoff-7's final database, in the same clean clone). The commit that carries this section, tagged
`v1.0`, is the release; its design files and flow are those of 944449b, and the later commits
change the bench, the pending list, a report script and the records. The block is not signed off. It is released
from that database under the three-attempt rule for setup, with the misses above open.

| Step | What ran | Result |
| --- | --- | --- |
| Clean-clone sign-off | `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 944449b, build folder empty (228 minutes) | SIGNOFF FAIL: 24 pass, rtl fails on its stale pending row alone, slack, clocks and electrical open; build, cells-all, xcheck and scan-sim pass, reports fails (clock slew) |
| Release bars | `signoff run signoff/wpe.toml --release` on 0267b68 with signoff-7's databases (87 minutes) | SIGNOFF FAIL: 26 pass (rtl, record and goals among them), slack, clocks and electrical fail, as the release bars allow nothing open; mutant survivors 19 and 94 only |
| Sign-off with the corrected pending list | `signoff run signoff/wpe.toml` on 0267b68 with signoff-7's databases (91 minutes, beside the release-bar run) | SIGNOFF OPEN: 26 pass (rtl and record among them), slack, clocks and electrical open under their pending rows |

The summary of the clean-clone run was compared with this README, and every figure above is taken
from it. handoff-5's views, in bytes:

| View | Bytes | Written by |
| --- | --- | --- |
| `wpe.gds` | 247,694,134 | `flow/final/final.mk` |
| `wpe.odb` | 315,478,404 | `flow/final/final.tcl` |
| `wpe.lef` | 694,299 | `flow/handoff/lef.tcl`, `abstract.py` |
| `wpe.v` | 21,292,407 | `flow/handoff/netlist.tcl`, `buses.py` |
| `wpe_max.spef`, `wpe_min.spef` | 318,252,690 (one extraction) | `flow/handoff/extract.tcl` |
| `wpe_func.sdc` | 2,150,558 | `flow/final/handoff_sdc.tcl` |
| `wpe_shift.sdc` | 1,971,520 | `flow/final/handoff_sdc.tcl` |
| `wpe_model.sdc` | 1,846,786 | `flow/handoff/handoff.mk` |
| `wpe_ss.lib`, `wpe_tt.lib`, `wpe_ff.lib` | 3,688,694, 3,686,218, 3,680,509 | `flow/handoff/liberty.tcl` |
| `cells/approved.txt`, `cells/dont_use.txt` | 9,939, 9,234 | `flow/cells/build_cell_list.py` |
| `pins/wpe.pins` | 127,643 | `flow/pins/make_pin_order.py` |
