# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The third full pass (signoff-3, the flow of commit 2c98a6f, signed
from the routed database without the hold ECO) gave SIGNOFF FAIL. The bench, coverage, mutants,
equivalence, crossings, gatesim, power, DRC, LVS, routing and our own scan-sim, xcheck and
cells-all checks pass. Static IR drop now passes on the new grid (1.38% VDD, 1.42% VSS). Still
open, with their misses in `signoff/pending`: slack (setup and hold), clocks, electrical and rtl,
and our own clock-slew report. Port registers stand up to 108.6 ps from the mean clock arrival
at SS against 47.2 ps. The ECO stage, which now routes every net again after its
repairs, has not yet run to the end.

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures from the sign-off run of the third full pass (signoff-3, the flow of commit 2c98a6f,
extracted parasitics) unless another run is named.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -314.2 ps, TNS -158 ns on 2,384 endpoints | signoff-3, 2c98a6f |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -77.9 ps, TNS -45.8 ns on 2,069 endpoints (SS: -95.2 ps on 1,343), without the hold ECO | signoff-3, 2c98a6f |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-3 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-3 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass | signoff-3 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes | signoff-3 |
| RTL proof | every register's next state equal to the RTL | 112 of 30,534 differ, 8 RTL and 20 netlist registers unpaired | signoff-3 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | signoff-3 (`cells-all`) |
| SLVT share of standard cells | at most 32% | 11.3% synthesized, 10.2% final | signoff-3 (`cells-all`) |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,170 cells, `FENCE_ENTRIES` = 32 | synth-4, 26808d7 |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 57.6% after the tree, repair and routing | signoff-3 (`reports`) |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 violations | route-3, 2c98a6f |
| DRC, LVS | clean | both pass (the kit's deck on 154 of 768 windows; LVS traces metal to pins) | signoff-3 |
| Static IR drop per rail | at most 3% | 1.38% VDD, 1.42% VSS at the 258 Pad crossings per rail (signoff-2's grid: 4.03%, 4.27%) | signoff-3 |
| Power at TT, sustained workload | (reported) | 207.6 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-3 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 82.9 ps at clock pins at TT and 124.1 ps at SS (signoff-2: 229.3 ps at TT); inside the tree up to 330.7 ps at TT on SRAM clock-buffer inputs and 106 ps on leaf-buffer inputs | signoff-3 (`reports`) |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | up to 108.6 ps at SS (233 of 6,237 port registers over), 93.5 ps at TT, 84.5 ps at FF | signoff-3 |
| Clock insertion, `clk_core` registers at SS | (reported) | 498.6 to 653.6 ps, mean 545.0 ps, spread 155.0 ps | signoff-3 (`reports`) |
| SRAM clock advance at FF | at least 45 ps | at least 45.0 ps (106.3 ps at SS) | signoff-3 (`reports`) |
| CI | 20 minutes | 1,067 s from an empty build folder | `.ci/run`, 85e3c30 with c5afe62's grid |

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
| `make cts`, `make route`, `make eco`, `make final` | clock tree with gate copies, root buffers, long-wire buffers, gate balancing, SRAM clock advance, scan reorder and repair; global and detailed routing; SRAM clock fixes, electrical and hold repair on the extracted routing, then global and detailed routing of every net again; fill, GDS and hand-off SDCs from the ECO's database (`FINAL_FROM=6_route` signs the routed database instead) |
| `make tree-picture` | the clock-tree picture `runs/wpe_clock_tree.png`, each register coloured by its arrival at SS |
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

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-3:

- Setup at SS is -314.2 ps (signoff-2: -230.5 ps). The worst path runs from
  `context_lookup.adm_imm_flag` to `completion.check_imm_flag` and is logic-bound. Next come the
  staging SRAM addresses and coverage write data, which pay for an SRAM advance of 106 ps or more
  at SS, and the clock-gate enables, whose gates are clocked ahead of the registers that launch
  them. The address mux select of each staging SRAM still comes from one register (`send_plan`).
- Hold misses by 77.9 ps at FF and 95.2 ps at SS (staging SRAM read data into the egress
  registers). signoff-3 was signed from the routed database without the ECO stage. The ECO's
  incremental route failed twice at 2.6 million router violations, so it now takes every signal
  wire off and routes the design again after its repairs. That version has not yet run to the end.
- Slew on 2,012 signal pins at SS and 8 flop outputs over their capacitance limit, which the same
  ECO stage repairs.
- The register clock pins meet 60 ps at TT in the tree-stage estimate, and the routed tree reads
  82.9 ps at TT. The SRAM clock buffers are BUFx4 cells at the end of tap wires up to 231 um long
  (up to 330.7 ps at their inputs at TT). The ECO stage upsizes them and puts repeaters on the taps.
- The RTL proof leaves 112 registers unproved, whose fan-in holds 28 unpaired registers.
- The block is 132,170 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 59,000 of it.
- The pipeline model's two newest counterexamples (`ADMIT_HOLDER`, `TAKE_CLEARS_PENDING`) have no
  bench test yet.
- The block is flat, so the flat-timing check across a hierarchy does not apply.
- The hand-off views were last written from signoff-1's database (handoff-1).
