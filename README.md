# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![placed wpe: four plane tiles of two staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east (placement density)](runs/wpe_place.png)

**State: not signed off.** The flow ends at placement, where setup at the slow corner is within
2 ps of the 943 ps period with ideal clocks. Scan stitching, clock tree, routing and GDS are not
built yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | WNS -2.0 ps, TNS -3.7 ps after placement (ideal clocks, placement wires) | place-3, e8fccee |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload`, e8fccee |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered`, e8fccee |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 runs pass; 99.8% lines and branches; 29 of 30 (2 equivalent) and 16 of 20 | `.ci/run`, e8fccee |
| Banned instances | 0 | 0 in the synthesized netlist | synth-3, de958d8 |
| SLVT share of standard cells | at most 32% | 11.2% | synth-3, de958d8 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 132,544 cells, 30,454 flops, `FENCE_ENTRIES` = 32 | synth-3, de958d8 |
| Outline | height 1.3 x width, 50% starting utilization | core 234.5 x 306.2 um, die 238.8 x 310.5 um (1.3003), 50.0% | place-3, e8fccee |
| Global-route overflow | 0 | 0 on every layer (clock net left out) | place-1, ed320fd |
| Static IR drop per rail | at most 3% | estimate 1.86% VDD, 1.76% VSS (typical corner, default activity, 5 mW per SRAM) | place-1, ed320fd |
| Hold at FF, DRC, LVS, routed timing | met, clean | not run (no clock tree or routing yet) | |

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
| `make model` | the two Murphi models and their fault copies (outside CI, about 5 minutes) |
| `make synth` | the approved cell list, synthesis with scan flops and clock gates, cells per unit and the list check |
| `make cells-selftest` | shows the list check failing on a netlist with a banned cell |
| `make place` | floorplan, power grid and placement, with placed timing in `build/pnr/4_place.json` |
| `make xcheck`, `make xcheck-selftest` | the four-state Icarus check of the outputs after reset, and the same check failing without a core reset |
| `make checks`, `make checks-fail` | the floorplan and scan targets on the placed design, and their check failing on a spoiled copy |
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
| `flow/` | cell list, synthesis, constraints, floorplan, pins, power grid, placement and layout checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and the record of each run that decided something |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Setup at SS after placement is -2.0 ps on two endpoints (place-3), with ideal clocks. A third RTL
  timing round made it worse (-644 ps, place-4) and was backed out.
- The block is 132,544 cells against the 50,000 estimate and the 100,000 ceiling of the limits;
  the size check's margin of 1.5 times holds. The four plane ingress units are 59,000 of it.
- Scan chains are not stitched; the scan-shift simulation, the clock-tree, skew and slew scripts,
  routing, GDS and the hand-off views are not written yet. The four-state check of the outputs
  after reset (`make xcheck`) runs in CI.
- The pipeline model follows the plan's record path, which is one stage shorter than the RTL's
  (`cmpl_valid` six cycles after the last coverage update, cycle 7 in the specification's count),
  and models the in-flight count that the RTL replaced with a search of the ack-tracker slots.
- The block is flat, so the flat-timing check across a hierarchy does not apply.
