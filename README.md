# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

**State: not signed off.** The sixth sign-off run (signoff-6: `make signoff` on vt-1, a stage of
threshold-voltage swaps on eco-5, the ECO of commit 1403de7 run again on route-5; the flow of
commit 474fe38) ends SIGNOFF OPEN: 24 checks pass, rtl, slack, clocks and electrical are open
under their pending rows, and our own slew report fails at TT and FF. It passes DRC and LVS: eco-3's and eco-4's DRC markers
came from the ECO's own extraction, which took the router's 260,632 patch shapes off every wire
before the database was written, and the ECO now writes its database first and extracts a copy in
a session of its own. Against signoff-5 it cut setup TNS at SS from -19.65 to -13.77 ns (457
endpoints, WNS -250.8 against -250.6 ps), hold TNS at FF from -4.49 to -0.41 ns, the slew misses
at SS from 139 to 75 and the unbuffered ports from 21 to 4, and our clock report passes at every
corner (SRAM advance at least 64.5 ps at FF, from 17.6); hold at SS went from met to -28.0 ps, worst
on an input-port path behind one of the ECO's new port buffers. Setup at SS has now been missed by four
passes with different fixes (-314.2, -137.6, -250.6 and -250.8 ps); its best figure is
signoff-4's. Since signoff-6, commits 3058db0, 55aa159 and 297409d change placement (a buffer at
every port), the clock stage (SRAM delay stages ahead of the macro's buffer, no SRAM tap on the
root's or level 1's nets) and the ECO (a full global route again); in a build of their own they
have run up to the route (route-6 on cts-10: setup -170.8 ps at global route against route-5's
-270.6 ps, no overflow, 0 router violations), not to the ECO or a sign-off.

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures from the sign-off run signoff-6 (`make signoff` on vt-1, the flow of commit 474fe38 on
route-5 of commit 64493dd, extracted parasitics) unless another run is named; our own checks ran
inside it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -250.8 ps, TNS -13.77 ns on 457 endpoints (`context_lookup.adm_valid` to `completion.holder_check_epoch[1]`); best so far -137.6 ps (signoff-4, TNS -45.6 ns) | signoff-6, 474fe38 |
| Hold at FF, 8 ps uncertainty | >= 0 | WNS -23.9 ps, TNS -0.41 ns on 139 endpoints (TT: -20.9 ps on 2; SS: -28.0 ps on 28); worst at every corner from the input `pl2_tdata[250]` to `plane[2].ingress.port_data[506]` | signoff-6, 474fe38 |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-6 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-6 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench, coverage and mutants pass | signoff-6 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes | signoff-6 |
| RTL proof | every register's next state equal to the RTL | 36 of 30,537 differ, all behind 8 RTL registers that synthesis tied to constants (loaded with constants, no reset) | signoff-6 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | `cells-all` in signoff-6 |
| SLVT share of standard cells | at most 32% | 11.6% synthesized, 12.3% final (the threshold-voltage stage swapped 726 cells) | `cells-all` in signoff-6 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,744 cells, `FENCE_ENTRIES` = 32 | synth-5, 88f148c |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 55.7% after the tree, repair and routing | `reports` in signoff-6 |
| Routing | no overflow, no router marker, signals on M2 to M7 | global route 0 overflow, detailed route 0 router violations | route-5 and eco-5 |
| DRC, LVS | clean | both pass (kit deck on 154 of 768 windows) | signoff-6 |
| Static IR drop per rail | at most 3% | 1.37% VDD, 1.40% VSS at the 258 Pad crossings per rail | signoff-6 |
| Power at TT, sustained workload | (reported) | 200.3 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-6 |
| Clock-pin slew | 60 ps at TT; 87 ps at SS from the library (SDC) | 71.0 ps at a clock pin at TT (`completion.message[95].link_gate.gate/CLK`) and 79.6 ps at SS; inside the tree 73.1 ps at TT (`delaybuf_394_clk_core/A`), 5 pins over at TT (signoff-5: 82.8 and 120.8 ps) | `reports` in signoff-6 |
| Port registers near the mean clock arrival | within 47.2 ps at every corner | up to 74.6 ps at SS (1 of 6,236 port registers over, `plane[2].ingress.port_register[0].user[61]`), 60.9 ps at TT, 52.7 ps at FF (signoff-5: 58.7 ps at SS, 1 over) | signoff-6's clocks check and our port-window session on its database and SPEF |
| Clock insertion, `clk_core` registers at SS | (reported) | 453.2 to 558.7 ps, mean 484.0 ps, spread 105.5 ps (signoff-5: spread 94.3 ps) | `reports` in signoff-6 |
| SRAM clock advance at FF | at least 45 ps | least 64.5 ps (`plane[1].ingress.staging_odd`), mean 74.0 ps | `reports` in signoff-6 |
| CI | 20 minutes | passed in 932 s at the landing of 4f835b2 (the machine's CI) | `.ci/run` |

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

Every miss stands in `signoff/pending` with its figure. The main ones, from signoff-6:

- Setup at SS is -250.8 ps (TNS -13.77 ns on 457 endpoints). The worst endpoints are the
  completion unit's check flags, from `context_lookup.adm_valid` in the centre to the east: on
  eco-5's wires the path carries a 50 fF repair-buffer net, and its launch clock comes 67 ps after
  its capture clock. eco-5's incremental global route gave the changed nets guides that took no account of the
  other nets, and that path went from -170.6 ps (eco-4) to -290.1 ps; the threshold-voltage stage
  brought it to -250.8 ps. Four passes with different fixes have missed setup (-314.2, -137.6,
  -250.6 and -250.8 ps); the best is signoff-4's -137.6 ps, and what limits the ECO is that its
  route moves the nets that it repaired on estimates.
- Hold misses by 28.0 ps at SS (28 endpoints), 20.9 ps at TT and 23.9 ps at FF (139 endpoints,
  TNS -0.41 ns), worst on the input-port path from `pl2_tdata[250]` through its new port buffer to
  `plane[2].ingress.port_data[506]`, whose clock comes later than that of the port's reference
  register; why the ECO's hold repair (which ran after the port buffers) left them was not read.
- Slew on 75 signal pins at SS: 26 on the enable and scan-enable pins of clock-gate copies in
  `plane[1]` and `plane[2]` (worst 717 ps), 11 on `eg_w_data` registers, 8 on wire buffers; and
  four output ports (`pl0_tready` to `pl3_tready`)
  driven by logic with no buffer between. Placement now buffers every port (routed in route-6,
  not yet signed).
- Clock slew at TT is over 60 ps on 5 pins (worst 73.1 ps at `delaybuf_394_clk_core/A`, and
  71.0 ps at one clock gate's clock pin).
- One port register, `plane[2].ingress.port_register[0].user[61]`, the latest register of the
  tree, is 74.6 ps from the mean arrival at SS (60.9 at TT, 52.7 at FF) against 47.2 ps; the other
  6,235 are within.
- The RTL proof leaves 36 registers unproved (the write masters' ID bits 4 and 3 and strobe bit
  0), all behind 8 RTL registers that are loaded with constants and have no reset, which
  synthesis tied to their constants. A `[[retimed]]` entry cannot serve them (the random cycles
  never change a constant), and a `keep` attribute on their flops did not stop Yosys's `opt_dff`
  from setting the constants (our synthesis trial, not committed).
- The block is 132,744 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 58,927 of it (synth-5).
- The pipeline model's two newest counterexamples (`ADMIT_HOLDER`, `TAKE_CLEARS_PENDING`) have no
  bench test yet.
- The block is flat, so the flat-timing check across a hierarchy does not apply.
- The hand-off views were written from signoff-6's final database (handoff-4); release 1.0 and
  its clean-clone run have not been made, since the block is not signed off.
