# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The fifth full pass (signoff-5: `make signoff` on eco-4, the ECO
stage's database of the flow of commit 751064a, rebuilt from synthesis with `-nofsm`) did not
reach a verdict of its own that counts: its GDS step failed our stream check, so sign-off's drc
and lvs had no GDS. With the stream fixed (c5e627f) on the same database, `signoff run --only
drc,lvs` gave LVS PASS and DRC FAIL: eco-4's routing breaks the kit deck on rules that route-4
passed (38,105 markers of V1.M2.EN.2, 3,652 of M3.S.6 and others in 154 of 768 windows), though
the router reported none; the cause has not been found. Against signoff-4 (route-4 without the
ECO), this pass met hold at SS, cut TNS from -45.6 to -19.65 ns and the slew misses from 1,824
to 139 (the ECO stage), and the RTL proof's misses from 112 to 36 (the `-nofsm` synthesis); the
worst setup endpoint went from
-137.6 to -250.6 ps on a net whose wire the ECO's new route made three times as long, and the
clock slew and one SRAM's advance got worse behind the ECO's SRAM delay stages and a level-1 tap.
Setup at SS has now been missed by three passes with different fixes (-314.2, -137.6 and -250.6
ps); its best figure is signoff-4's.

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures from the sign-off run of the fifth full pass (signoff-5: `make signoff` on eco-4, the
flow of commit 751064a, extracted parasitics) unless another run is named. signoff-5's own drc
and lvs had no GDS; theirs come from `signoff run --only drc,lvs` on the same database with the
GDS of c5e627f, and our own checks from `make -k cells-all scan-sim reports` on it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -250.6 ps, TNS -19.65 ns on 811 endpoints; best so far -137.6 ps (signoff-4, TNS -45.6 ns) | signoff-5, 751064a |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -26.0 ps, TNS -4.49 ns on 312 endpoints (TT: -7.7 ps on 82; SS met) | signoff-5, 751064a |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-5 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-5 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass | signoff-5 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes | signoff-5 |
| RTL proof | every register's next state equal to the RTL | 36 of 30,537 differ, all behind 8 RTL registers that synthesis tied to constants (loaded with constants, no reset) | signoff-5 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | `cells-all` on signoff-5's database |
| SLVT share of standard cells | at most 32% | 11.6% synthesized, 11.7% final | `cells-all` on signoff-5's database |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,744 cells, `FENCE_ENTRIES` = 32 | synth-5, 88f148c |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 55.7% after the tree, repair and routing | `reports` on signoff-5's database |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 router violations | route-5 and eco-4 |
| DRC, LVS | clean | LVS passes; DRC fails on 112,439 markers in 154 of 768 windows (V1.M2.EN.2 38,105, M3.S.6 3,652 and others that route-4 did not break) | `signoff run --only drc,lvs` on signoff-5's database, c5e627f |
| Static IR drop per rail | at most 3% | not read from signoff-5 (its run had not ended at this record); signoff-4: 1.37% VDD, 1.41% VSS at the 258 Pad crossings per rail | signoff-4, bb09d51 |
| Power at TT, sustained workload | (reported) | signoff-5's power check passes; its figure was not read before this record (signoff-4: 200.1 mW, estimate: SRAMs at 5 mW, typical-only views) | signoff-5; figure signoff-4 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 82.8 ps at clock pins at TT (`coverage.bank[0]`'s macro pins behind a BUFx4 delay stage of the ECO) and 123.9 ps at SS; inside the tree up to 120.8 ps at TT (signoff-4: 42.9 and 104.1 ps) | `reports` on signoff-5's database |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | up to 58.7 ps at SS (1 of 6,236 port registers over, `plane[2].ingress.port_register[0].user[61]`), 46.5 ps at TT, 39.4 ps at FF (signoff-4: 71.9 ps at SS, 191 over) | our port-window session on signoff-5's database and SPEF |
| Clock insertion, `clk_core` registers at SS | (reported) | 458.7 to 553.0 ps, mean 483.8 ps, spread 94.3 ps (signoff-4: spread 108.4 ps) | `reports` on signoff-5's database |
| SRAM clock advance at FF | at least 45 ps | 17.6 ps at `plane[2].ingress.staging_even` (mean 68.0 ps), under the bar | `reports` on signoff-5's database |
| CI | 20 minutes | passed in 1,196 s at the landing of c3c2557 (the machine's CI); by hand 1,300 s on 88f148c beside the ECO's detailed route | `.ci/run` |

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

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-5:

- Setup at SS is -250.6 ps (TNS -19.65 ns on 811 endpoints). The worst endpoint,
  `plane[2].ingress.send_upper_ones[3]`, sits behind an AO21x1 net whose routed length went from
  73.2 um in route-5 to 203.2 um when the ECO routed every net again (40.0 fF, 644 ps of slew);
  eco-3's worst endpoint was the same shape on the same unit. Then come the completion unit's
  check flags from `context_lookup.adm_valid` and `sram_we`. Three passes with different fixes
  have missed setup (-314.2, -137.6 and -250.6 ps); the best is signoff-4's -137.6 ps, and what
  limits the ECO is that its new route can move a repaired net past its limits again.
- Hold misses by 26.0 ps at FF (312 endpoints) and 7.7 ps at TT, on the write data of
  `plane[2].ingress.staging_even`, whose clock comes through a level-1 tap and a delay stage;
  hold at SS is met.
- DRC fails on eco-4's routing (V1.M2.EN.2, M3.S.6, M2.S.6 and others, spread over the die)
  while the router reported none and route-4 passed the same deck; the cause has not been found.
- Slew on 139 signal pins at SS, most on the same long nets, and 21 input ports that drive logic
  with no buffer between (72 at signoff-4, not listed until this pass).
- One SRAM (`plane[2].ingress.staging_even`) is clocked only 17.6 ps ahead at FF (45 ps asked by
  our clock report), and the clock slew reaches 120.8 ps at TT inside the tree and 82.8 ps at
  `coverage.bank[0]`'s clock pins: the SRAM delay stages are BUFx4 cells that drive the macro's
  pins, and the tap wire of a level-1 net is slow.
- The RTL proof leaves 36 registers unproved (the write masters' ID bits 4 and 3 and strobe bit
  0), all behind 8 RTL registers that are loaded with constants and have no reset, which
  synthesis tied to their constants. A `[[retimed]]` entry cannot serve them, since the random
  cycles never change a constant. The ack trackers' `update_slot` now pairs (`-nofsm`).
- The block is 132,744 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 58,927 of it (synth-5).
- The pipeline model's two newest counterexamples (`ADMIT_HOLDER`, `TAKE_CLEARS_PENDING`) have no
  bench test yet.
- The block is flat, so the flat-timing check across a hierarchy does not apply.
- The hand-off views were written from signoff-5's final database (handoff-3); release 1.0 and
  its clean-clone run have not been made, since the block is not signed off.
