# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The first full pass (commit f1186b1) reached a routed, streamed layout
and a `make signoff` verdict in both modes: SIGNOFF FAIL. Fourteen checks failed only because
the pending list still held rows from before routing under which nothing failed any more; every
item of those checks passed. Seven checks are open, and their misses, listed in `signoff/pending`,
are the closure work: setup and hold after the clock tree, clock slew, the tie net, port buses in the
netlists and register names for the RTL proof.

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures from the sign-off run of the first full pass (signoff-1, commit f1186b1, extracted
parasitics) unless another run is named.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -251.9 ps, TNS -144.5 ns on 2,732 endpoints | signoff-1, f1186b1 |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -133.5 ps, TNS -123.9 ns on 5,233 endpoints (SS: -171.4 ps) | signoff-1, f1186b1 |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-1 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered`, e8fccee |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass | signoff-1, f1186b1 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | signoff-1 (`cells-all`) |
| SLVT share of standard cells | at most 32% | 11.2% synthesized, 10.7% final | signoff-1 (`cells-all`) |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,544 cells, 30,454 flops, `FENCE_ENTRIES` = 32 | synth-3, de958d8 |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um; 55.5% after the tree, repair and routing | signoff-1, f1186b1 |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 violations | route-1, f1186b1 |
| DRC, LVS | clean | both pass (the kit's deck on 154 of 768 windows; LVS traces metal to pins) | signoff-1, f1186b1 |
| Static IR drop per rail | at most 3% | not run on the routed grid (see open items); estimate 1.86% VDD after placement | place-1, ed320fd |
| Clock-pin slew | 60 ps (SDC, every corner) | 170.2 ps at register clock pins at TT, 297.4 ps on the tree at SS | signoff-1 (`reports`) |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | up to 103.1 ps at SS (3,387 of 6,238 port registers over) | signoff-1, f1186b1 |
| SRAM clock advance at FF | at least 45 ps | at least 56.3 ps (mean of registers against macro) | signoff-1 (`reports`) |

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
| `make cts`, `make route`, `make final` | clock tree with gate balancing, SRAM clock advance and repair; global and detailed routing; fill, GDS and hand-off SDCs |
| `make scan-sim`, `make scan-sim-fail` | the scan-shift simulation through all eight chains of the final netlist, and its failing copy |
| `make reports`, `make reports-fail` | our clock (insertion delay, skew, SRAM advance), clock-slew and utilization reports on the final layout, and their failing copies |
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

Every miss stands in `signoff/pending` with its figure. The main ones, from the first full pass:

- Setup at SS is -251.9 ps after routing. The worst paths end on clock-gate enables, whose gate
  is clocked about 215 ps before the registers that launch the enable, and on the staging SRAM
  addresses and coverage write data, which lose the SRAM clock advance.
- Hold misses by up to 133.5 ps at FF and 171.4 ps at SS on 5,233 endpoints, mostly scan hops and
  port inputs. The tree is about 600 ps deep at SS, so 5% derates leave about 60 ps between its
  branches. Hold repair was not run on global-route wires (too slow in an incremental route), and
  16,158 hold buffers from the tree stage were not enough.
- Clock slew reaches 170 ps at register clock pins at TT against the 60 ps limit: the port net to
  the root buffer, the SRAM buffers' long input wires and large leaf clusters.
- One tie cell drives every constant input (Yosys `hilomap -singleton`), which gives 5.5 ns of slew
  on 1,695 pins.
- Synthesis splits the port buses (`splitnets -ports`), so the bench cannot drive the synthesized
  or final netlist (gatesim), and power and IR drop, which simulate the final netlist, did not
  run. With the buses kept, the bench passed on a trial synthesized netlist.
- The RTL proof matched 29,492 of 29,992 registers by name; 488 netlist flops lost their names in
  synthesis, and 7,239 registers' next states are not proved.
- The block is 132,544 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 59,000 of it.
- The pipeline model's two newest counterexamples (`ADMIT_HOLDER`, `TAKE_CLEARS_PENDING`) have no
  bench test yet, and the pipeline model runs just over five minutes on two threads.
- The block is flat, so the flat-timing check across a hierarchy does not apply.
