# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The fourth full pass (signoff-4: the routed database route-4 of the
flow of commit bb09d51, signed without the ECO stage from a checkout of b9faaaf) gave SIGNOFF
OPEN: 24 checks pass, and the four that are open (slack, clocks, electrical and rtl) miss only
under their rows in `signoff/pending`. Our own clock report fails on one SRAM's clock advance at
FF and our slew report on pins inside the clock tree. Setup at SS went from -314.2 ps (signoff-3)
to -137.6 ps and hold at FF from -77.9 to -30.6 ps, after the SRAM taps were taken off the top of
the register tree and each clock-gate copy got a tree of one buffer. The ECO stage, which now
also repairs setup on the extracted parasitics, has not yet run to its end on route-4.

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures from the sign-off run of the fourth full pass (signoff-4, the flow of commit bb09d51 up
to the route stage, extracted parasitics, without the ECO stage) unless another run is named.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -137.6 ps, TNS -45.6 ns on 1,159 endpoints (signoff-3: -314.2 ps) | signoff-4, bb09d51 |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -30.6 ps, TNS -9.5 ns on 1,407 endpoints (SS: -41.4 ps on 420), without the ECO stage | signoff-4, bb09d51 |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-4 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-4 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass | signoff-4 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes | signoff-4 |
| RTL proof | every register's next state equal to the RTL | 112 of 30,534 differ, 8 RTL and 20 netlist registers unpaired (synthesis recodes `update_slot`) | signoff-4 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | signoff-4 (`cells-all`) |
| SLVT share of standard cells | at most 32% | 11.3% synthesized, 11.1% final | signoff-4 (`cells-all`) |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,170 cells, `FENCE_ENTRIES` = 32 | synth-4, 26808d7 |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 55.1% after the tree, repair and routing | signoff-4 (`reports`) |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 violations | route-4, bb09d51 |
| DRC, LVS | clean | both pass (the kit's deck on 154 of 768 windows; LVS traces metal to pins) | signoff-4 |
| Static IR drop per rail | at most 3% | 1.37% VDD, 1.41% VSS at the 258 Pad crossings per rail | signoff-4 |
| Power at TT, sustained workload | (reported) | 200.1 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-4 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 42.9 ps at clock pins at TT and 63.9 ps at SS (signoff-3: 82.9 ps at TT); inside the tree up to 104.1 ps at TT on the eight leaf-buffer inputs of one net | signoff-4 (`reports`) |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | up to 71.9 ps at SS (191 of 6,237 port registers over), 58.9 ps at TT, 51.2 ps at FF (signoff-3: 108.6 ps at SS) | signoff-4 |
| Clock insertion, `clk_core` registers at SS | (reported) | 440.5 to 548.8 ps, mean 474.4 ps, spread 108.4 ps (signoff-3: spread 155.0 ps) | signoff-4 (`reports`) |
| SRAM clock advance at FF | at least 45 ps | 26.7 ps at `plane[0].ingress.staging_odd` (mean 71.7 ps), under the bar | signoff-4 (`reports`) |
| CI | 20 minutes | 1,300 s from a clean clone of 88f148c (12 steps pass), run by hand beside the ECO's detailed route; 882 s on 301eb2c beside signoff-4. No run on a quiet machine this pass | `.ci/run`, 88f148c |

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
| `make cts`, `make route`, `make eco`, `make final` | clock tree with gate copies and gate trees of one buffer, root buffers, long-wire buffers, gate balancing, SRAM clock taps and delay stages, scan reorder and repair; global and detailed routing; SRAM delay stages, electrical, setup and hold repair on the extracted routing, then global and detailed routing of every net again; fill, GDS and hand-off SDCs from the ECO's database (`FINAL_FROM=6_route` signs the routed database instead) |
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

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-4:

- Setup at SS is -137.6 ps (TNS -45.6 ns). The worst endpoints are the completion unit's
  (`holder_check_epoch`, `check_imm_flag` from `context_lookup.adm_imm_flag`, 256 `pending` and 244
  `waiting` bits), the context unit's `ev_drop` flags and the write masters' `wdata` and gate
  enables. The ECO stage now repairs setup on the extracted parasitics. Its run on route-4
  (eco-3, not signed) routed clean and read, extracted, TNS -24.0 ns (from -45.4), hold -13.8 ps
  at FF and -11.7 ps at SS, and 741 electrical misses (from 1,840), but its worst setup endpoint
  went to -224.5 ps (`plane[2].ingress.send_upper_ones[1]`), a path not yet read.
- Hold misses by 30.6 ps at FF and 41.4 ps at SS, mostly the plane inputs into `port_data`, whose
  registers at the west edge are clocked after the mean arrival. signoff-4 was signed without
  the ECO stage, which repairs hold.
- Port registers stand up to 71.9 ps from the mean arrival at SS against 47.2 ps: the west-edge
  registers (`context_lookup.write_word`) sit behind repeated long wires of the register tree.
- Slew on 1,824 signal pins at SS and 2 flop outputs over their capacitance limit, which the ECO
  stage repairs (eco-2 cut its count of misses from 2,011 to 670).
- One SRAM (`plane[0].ingress.staging_odd`) is clocked only 26.7 ps ahead at FF on the routed tree
  (45 ps asked by our clock report); a variant of the tap choice that keeps every macro over 61
  ps on global-route wires (cts-7) costs 12 ps of setup there and is not yet in the flow.
- Inside the clock tree, the eight leaf-buffer inputs of one net reach 104.1 ps at TT (clock pins
  42.9 ps); the clock-wire pass does not yet bound a net's load.
- The RTL proof leaves 112 registers unproved, whose fan-in holds 28 unpaired registers.
  Synthesis recoded each ack tracker's `update_slot` as a one-hot state. Since 88f148c it runs
  with `-nofsm`, which keeps the three bits; no stage after synthesis has run on it yet, so
  signoff-4's figures are those of the recoding flow.
- The block is 132,170 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 59,000 of it.
- The pipeline model's two newest counterexamples (`ADMIT_HOLDER`, `TAKE_CLEARS_PENDING`) have no
  bench test yet.
- The block is flat, so the flat-timing check across a hierarchy does not apply.
- The hand-off views were written from signoff-4's final database (handoff-2); release 1.0 and
  its clean-clone run have not been made, since the block is not signed off.
