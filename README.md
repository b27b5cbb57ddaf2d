# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** Release 1.0 is this block as built by signoff-7: `make signoff
SIGNOFF_ARGS=--record` run once from a clean clone of commit 944449b with an empty build folder
(synth-6, place-11, cts-11, route-7, eco-6 and vt-2, then the sign-off command). Its verdict is
SIGNOFF FAIL. 24 checks pass, DRC and LVS among them. The RTL proof pairs every register for the
first time, so rtl failed only on its pending row, which the change had left standing and which
commit 0267b68 removes. Slack, clocks and electrical are open under their pending rows. Setup at
SS misses by 245.0 ps (TNS -49.94 ns on 383 endpoints) and at TT by 11.2 ps, hold misses by 14.3 ps
at SS and 12.6 ps at FF, 120 port registers lie outside the 47.2 ps window, and 210 pins are over
the slew limit at SS. Our own reports fail on clock slew at 5 tree pins at TT. Setup at SS has
now been missed by five passes with different fixes (-314.2, -137.6, -250.6, -250.8 and -245.0 ps),
and the best figure is still signoff-4's. The checks run on 0267b68 (the release bars, and the
sign-off command again with the corrected pending list, both on signoff-7's databases) are in
[Release 1.0](#release-10).

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test. The one since is 944449b,
from signoff-6's RTL proof: the egress register's constant bits (each plane's `eg_aw_id[4:3]` and
`eg_w_strb[0]`) are driven by assignments instead of flops without a reset. The synthesized area
is 35,486 um2 since (synth-6).

## Targets and results

Figures from the sign-off run signoff-7 (`make signoff SIGNOFF_ARGS=--record` from a clean clone of
commit 944449b: vt-2 on eco-6 on route-7, extracted parasitics) unless another run is named; our
own checks ran inside it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -245.0 ps, TNS -49.94 ns on 383 endpoints (`coverage.held_id[18]` to `completion.pending[99]`); at TT -11.2 ps on 36; best so far -137.6 ps (signoff-4, TNS -45.6 ns) | signoff-7, 944449b |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -12.6 ps, TNS -0.42 ns on 160 endpoints (TT: -11.8 ps on 11; SS: -14.3 ps on 46); worst at every corner `plane[0].ingress.lk_imm[30]` to the scan input of `plane[0].ingress.port_data[383]` | signoff-7, 944449b |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-7 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-7 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass; 5 survivors in signoff-7, 2 (19 and 94, read as equivalent) with the bench of 738988f | signoff-7; the release-bar run on 0267b68 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes (with the bench of 738988f too) | signoff-7; `--only gatesim` on its netlists |
| RTL proof | every register's next state equal to the RTL | every register paired; 61 of 96,620 compare points rest on 20,000 random cycles | signoff-7 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | `cells-all` in signoff-7 |
| SLVT share of standard cells | at most 32% | 11.0% synthesized, 11.5% final (the threshold-voltage stage swapped 720 cells) | `cells-all` in signoff-7 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,312 cells, `FENCE_ENTRIES` = 32 | synth-6, 944449b |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 55.9% after the tree, repair and routing | `reports` in signoff-7 |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 router violations | route-7 and eco-6 |
| DRC, LVS | clean | both pass (kit deck on 154 of 768 windows) | signoff-7 |
| Static IR drop per rail | at most 3% | 1.37% VDD, 1.40% VSS at the 258 Pad crossings per rail | signoff-7 |
| Power at TT, sustained workload | (reported) | 200.1 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-7 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 59.9 ps at register clock pins at TT and 62.3 ps at SS; inside the tree 82.5 ps at TT (`clkbuf_1_0_0_clk_core_regs/A`), 5 tree pins over at TT and 9 at FF, 86.1 ps at SS | `reports` in signoff-7 |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | up to 75.8 ps at SS (120 of 6,235 port registers over, worst `context_lookup.write_word[97]`), 61.9 ps at TT (117), 53.5 ps at FF (68) | signoff-7's clocks check, and our port-window session on its database |
| Clock insertion, `clk_core` registers at SS | (reported) | 460.6 to 574.2 ps, mean 498.3 ps, spread 113.5 ps | `reports` in signoff-7 |
| SRAM clock advance at FF | at least 45 ps | at least 56.5 ps | `reports` in signoff-7 |
| CI | 20 minutes | passed in 810 s at the landing of 33a5b3b (the machine's CI) | `.ci/run` |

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
| `make cts`, `make route`, `make eco`, `make vt`, `make final` | clock tree with gate copies and gate trees of one buffer, root buffers, long-wire buffers, gate balancing, SRAM clock taps and delay stages, scan reorder and repair; global and detailed routing; SRAM delay stages, port buffers, electrical, setup and hold repair on the extracted routing (extracted in sessions of their own), then global and detailed routing of every net again; setup repair by threshold-voltage swaps alone on the routed database; fill, GDS and hand-off SDCs from that database (`FINAL_FROM=6_eco` or `FINAL_FROM=6_route` signs an earlier database instead) |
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

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-7:

- Setup at SS is -245.0 ps (TNS -49.94 ns on 383 endpoints), and -11.2 ps at TT. The worst
  endpoints are `completion.pending`, on a path from `coverage.held_id[18]` that the ECO did not
  touch. Two of its nets grew from 13 to 35 fF when the ECO routed every net again, and the stage
  ended 98 ps worse than it began (-196.8 ps on route-7's extraction, -294.3 ps after; the
  threshold-voltage stage brought it to -245.0 ps). At the tree stage the worst path started at
  `context_lookup.adm_valid`, a flop placed in the west and clocked 141 ps after its capture flop.
  Five passes with different fixes have missed setup (-314.2, -137.6, -250.6, -250.8 and
  -245.0 ps). The best is signoff-4's -137.6 ps, and what limits the ECO is that its new route
  moves nets that it did not repair.
- Hold misses by 14.3 ps at SS (46 endpoints), 11.8 ps at TT and 12.6 ps at FF (160 endpoints,
  TNS -0.42 ns), worst on the scan input of `plane[0].ingress.port_data[383]`.
- 120 of 6,235 port registers are outside the 47.2 ps window at SS (75.8 ps, 117 at TT and 68 at
  FF). They are the `ctx_` port registers of `context_lookup` in the west-mid band, whose leaves
  hang off a level-6 buffer in the centre through two long-wire buffers.
- Slew on 210 signal pins at SS (worst 483.8 ps, at the scan input of
  `completion.predecessor[1788]`), 77 at TT and 79 at FF.
- Clock slew at TT is over 60 ps on 5 tree pins (worst 82.5 ps at `clkbuf_1_0_0_clk_core_regs/A`,
  the first level below the root) and at FF on 9. Every register clock pin is within 60 ps at TT.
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
