# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The latest pass is signoff-9: `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit 2f77c3e with an empty build folder (place-12, cts-15, route-10, eco-9, vt-5;
154 minutes of build and 93 of sign-off). Its verdict is SIGNOFF FAIL: 25 checks pass, DRC, LVS,
the RTL proof, gate-level simulation, power and IR drop among them; slack and electrical are open
under their rows; clocks fails on one item, the port-register window at SS (48.3 ps against
47.2 ps on 2 of 6,235 registers), which signoff-8 had met and which now stands in the pending list.
Setup at SS misses by 49.7 ps (TNS -1.38 ns on 110 endpoints), the best figure of any pass, and is
met at TT; hold misses by 2.4 ps at SS, 3.4 ps at TT and 10.5 ps at FF; 114 pins are over the slew
limit at SS. Our own reports fail on clock slew on 2 tree pins. Setup at SS has been missed by seven
passes with different fixes (-314.2, -137.6, -250.6, -250.8, -245.0, -157.5 and -49.7 ps). The
worst setup path of signoff-9 is the class that 1d19508 changes in the RTL; that change has been
synthesized and placed and has been through the tree stage and a global route of our own, not
yet through the rest of the flow. Release 1.0 remains the block of signoff-7 (clean clone of
944449b), see [Release 1.0](#release-10).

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
(see runs/2026-12-26-leaf-drivers.rst; commit 1d19508, with the bank compare written per bank in
the commit after it, which Icarus can elaborate). Its cycles are unchanged, and it adds 770 cells
to the completion unit (20,589 cells; 35,599 um2 synthesized, synth-8). 1d19508 has been
synthesized, placed and built to the tree stage (place-14, cts-16), not yet carried through
routing or sign-off.

## Targets and results

Figures from the sign-off run signoff-9 (`make signoff SIGNOFF_ARGS=--record` in a fresh clone of
commit 2f77c3e, build folder empty: vt-5 on eco-9 on route-10, extracted parasitics) unless another
run is named; our own checks ran inside it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -49.7 ps, TNS -1.38 ns on 110 endpoints (`context_lookup.adm_valid` to `completion.holder_check_epoch[1]`); met at TT (+77.7 ps) and FF | signoff-9, 2f77c3e |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -10.5 ps, TNS -0.13 ns on 37 endpoints (worst `scan_in[0]` to `plane[0].ingress.lk_offset[3]/SI`); TT -3.4 ps on 2, SS -2.4 ps on 1 | signoff-9, 2f77c3e |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-9 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-9 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench passes; 100% of lines and branches; 29 of 30 and 19 of 20 mutants caught, survivors 19 and 94 (read as equivalent) | signoff-9 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes (22 of 22) | signoff-9 |
| RTL proof | every register's next state equal to the RTL | 30,468 of 30,529 registers' next states proved, every output, clock, reset and macro input proved; 0 differences in 64 random runs of 20,000 cycles | signoff-9 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | `cells-all` in signoff-9 |
| SLVT share of standard cells | at most 32% | 11.0% synthesized, 11.5% final (the threshold-voltage stage swapped 759 cells) | `cells-all` in signoff-9 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,312 cells, `FENCE_ENTRIES` = 32 | synth-6, 944449b |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 55.9% after the tree, repair and routing | `reports` in signoff-9 |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 router violations | route-10 and eco-9 |
| DRC, LVS | clean | both pass (kit deck on 154 of 768 windows) | signoff-9 |
| Static IR drop per rail | at most 3% | 1.38% VDD, 1.40% VSS | signoff-9 |
| Power at TT, sustained workload | (reported) | 199.8 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-9 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 47.2 ps at register clock pins at TT, 51.2 ps at SS, 45.8 ps at FF; inside the tree 112.5 ps at TT on 2 pins (`clkbuf_leaf_219_clk_core/A`, `clkbuf_leaf_221_clk_core/A`), the same 2 at FF and SS (115.5 ps) | `reports` in signoff-9 |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | 48.3 ps at SS (2 of 6,235 over, worst `plane[2].ingress.port_register[0].user[55]`), 38.9 ps at TT, 33.3 ps at FF | signoff-9's clocks check |
| Clock insertion, `clk_core` registers at SS | (reported) | 437.4 to 565.6 ps, mean 476.2 ps, spread 128.1 ps | `reports` in signoff-9 |
| SRAM clock advance at FF | at least 45 ps | at least 57.4 ps | `reports` in signoff-9 |
| CI | 20 minutes | passed in 837 s at the landing of 8e0d194 (the machine's CI); `bash .ci/run` in a fresh clone of 5755fd0: 12 of 12 steps, 793 s | `.ci/run` |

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

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-9:

- Setup at SS is -49.7 ps (TNS -1.38 ns on 110 endpoints); TT and FF are met. The worst path runs
  from `context_lookup.adm_valid` to `completion.holder_check_epoch[1]`, through the fetch, the
  256-message decode and the reduction of the next-state flags. Commit 1d19508 reads those flags
  from the flag flops and lets the fetch choose last; at placement the four flags gained 41 to 96
  ps of slack, and on cts-16 no completion endpoint is among the ten worst. The next class runs
  from `coverage.held_id` to `completion.pending` through nets that cross the context SRAM; the
  global router detours them differently from one pass to the next (route-10: one such net over
  358.5 um of guides against 74.7 um on route-9, and -244.7 ps against -120.1 ps extracted before
  the ECO), so it wants the placement of the logic around that macro fixed, not a router setting.
  Seven passes with different fixes have missed setup (-314.2, -137.6, -250.6, -250.8, -245.0,
  -157.5 and -49.7 ps); the best is signoff-9's.
- The port-register window is 48.3 ps at SS against 47.2 ps (2 of 6,235 registers, worst
  `plane[2].ingress.port_register[0].user[55]` at 524.4 ps against a mean of 476.2 ps); TT and FF
  are within. The `clk_core` registers spread 128.1 ps at SS (signoff-8: 92.7 ps).
- Hold misses by 2.4 ps at SS (1 endpoint, an SRAM output into `plane[0].ingress.buffer_data[77]`),
  by 3.4 ps at TT (2 endpoints, from the input `pl2_tdata[247]`) and by 10.5 ps at FF (37 endpoints,
  TNS -0.13 ns, worst the input `scan_in[0]` into `plane[0].ingress.lk_offset[3]/SI`).
- Slew on 114 signal pins at SS (worst 559.7 ps, at `plane[2].ingress.at_close/D`), 24 at TT and
  33 at FF. Among them are the SE pins of clock-gate copies: one BUFx16f drives 47 of them over
  about 50 x 40 um (`master[2].write_master`).
- Clock slew is over the limit on 2 tree pins at every corner (112.5 ps at TT at
  `clkbuf_leaf_219_clk_core/A`): their net runs from a gate-balancing BUFx16f west of the context
  SRAM to leaf buffers east of it. Register clock pins are within 60 ps at every corner (47.2 ps
  at TT).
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
