# datca-wpe

The write placement engine (`wpe`) of a multi-plane AI NIC puts RDMA write data into host memory.
It takes the chunks of each message from four network planes (AXI4-Stream, 256 bits, 200 Gb/s
each), stages the beats while the message context is looked up, writes them through four AXI4
write masters chosen by host address, tracks which 4 KB chunks have been written and acknowledged,
and emits completion records in queue-pair order and fence releases. It is hardened flat on ASAP7
at 943 ps, on a yield-approved cell list, with 14 SRAM macros.

![routed wpe: eight staging SRAMs in the west, the context SRAM in the centre, coverage and completion SRAMs in the east, with the clock tree's wires (signal and supply wires hidden)](runs/wpe_layout.png)

The picture is of the final stage on vt-17 (7accb83), a layout that has not been signed off.

**State: not signed off.** The RTL is that of 5d4ea5e. Its ring node holds its answer while
`ring_out` carries a header, so a lone header passes unchanged, and the completion record keeps
its error flag (bit 81) for an error response whose bank result comes in the check cycle. The
testbench has runs that fail on the RTL before those mends (a23fdd6, f77efa9). Both SDCs limit
clock-path slew to 60 ps at every corner.

The layout of this RTL has two sign-offs, both of vt-15/vt-16, the threshold-voltage stage on
eco-15's database, without the repair stage. signoff-15: `make signoff VT_FROM=6_eco
SIGNOFF_ARGS=--record` (`MEND_ROUNDS=0`) in a fresh clone of 50a22ad whose build folder was kept
from synth-9, place-18, cts-23, route-13 and eco-15 (not a clean checkout). Its verdict is
SIGNOFF OPEN (219 minutes): 24 checks pass (drc on 154 of 768 windows, lvs, ir, power, bench,
mutants, gatesim, rtl and equiv among them), and four are open under their pending rows: slack
(setup -56.3 ps at SS, hold -20.1 ps at FF and -7.0 ps at TT), electrical (81 pins over the slew
limit at SS), clocks (6 of 6,236 port registers up to 49.2 ps from the mean arrival at SS,
against 47.15 ps) and routing (eco-15's M2 spacing marker at the context SRAM). Our clock-slew
report fails (12 tree pins over 60 ps at SS), so the reports row of `make signoff` fails too.
signoff-14 (the same databases, in a clone of e071e93) had failed on the same figures only because
it read the pending list of signoff-13. See runs/2026-12-29-tree-estimate.rst.

A newer layout of the same RTL has been built but not signed off. The earlier build folder was
lost, so synth-10, place-19, cts-24 and route-14 were built again from an empty build folder (a
fresh clone of 6a56dd7; route-14 did not repeat route-13 on the same inputs), then, with the flow
of 7accb83, eco-17, fix-7, vt-17 and the final stage. The ECO now runs its repairs in a session
that reads the SDC after the extraction, as sign-off does, and the ECO and the repair stage route
every signal net again with the nets that they leave alone on their old guides. eco-17 and fix-7
each routed with 0 router violations and no DRT-1231 stop. On the stages' own extractions (not
sign-off's): vt-17 reads setup -41.1 ps at SS (TNS -1.34 ns), hold -4.6 ps at FF (TNS -0.06 ns)
and +12.3 ps at SS, and 0 pins over the slew limit at SS. A partial run of the sign-off command
on its final database (`--only slack,electrical,clocks`, own output folder, not recorded) read the
same setup at SS (143 endpoints, TNS -1.18 ns) and hold at FF (32 endpoints, TNS -0.05 ns), hold
met at TT, and every slew item passing at every corner; its clocks check had not finished. That
misses the hold target and is worse than signoff-13's setup (-17.1 ps). Each full route of every net moved the stage's own
figures: fix-7 went from -28.5 to -53.8 ps of setup at SS and from -1.1 to -11.7 ps of hold at
FF with 987 nets changed (runs/2026-12-29-kept-guides.rst). No `make signoff` has run on it. The
best sign-off of an earlier RTL remains signoff-13 (8c84dd2, SIGNOFF OPEN, setup -17.1 ps at SS).
Release 1.0 remains the block of signoff-7 (clean clone of 944449b), which has neither RTL mend,
see [Release 1.0](#release-10).

The route stage changed after vt-17 (d3c5ea0): its global route assigns layers with each net's
resistance in view, and two rounds of electrical, setup and hold repair on the global-route wires
precede the detailed route. route-17 is that stage on cts-26 (an empty build folder, a fresh
checkout of f5da77f): setup -10.7 ps at SS and hold +9.9 ps at FF on its global-route wires,
0 router violations after a detailed route of 5,468 s, and on its extraction (`make eco-clock`)
setup -51.4 ps at SS (TNS -6.61 ns), hold -5.1 ps at FF and -6.1 ps at SS (TNS -0.01 ns each)
and 87 electrical misses, against -111.3 ps, -19.2 ps, -23.4 ps and 1,525 for route-15
(runs/2027-01-01-resistance-aware.rst). No ECO, repair or vt stage, final stage or sign-off has
run on route-17 (the ECO's repairs ran once as a trial of our own with a route on kept wires,
which stalled near 7,600 router violations and was stopped). A `make signoff` of this commit builds route-17's stage and then the ECO, the
repair stage, the vt stage and the final stage on it, none of which has run on it. The pass of
2026-12-30 from an empty build folder was still in the ECO's detailed route when its session
ended, so with the sign-off (219 minutes for signoff-15) this flow does not fit one session.

The stages eco, fix and vt are stages of the flow, run by `make` at every commit; no ECO script or
patch of an earlier layout is left outside the build.

**RTL freeze.** The RTL as of commit ca23b5e (that of de958d8 with one state renamed) is
frozen. Its synthesized area is 35,888 um2 (20,396 um2 of standard cells after scan replacement
and port buffers, and 15,492 um2 of macros). At 50% utilization and a height of 1.3 times the width,
the core is 234.468 x 306.18 um and the die 238.788 x 310.5 um, a die area of 74,143.7 um2. Later
RTL changes need a reason from a report, a review or a failing test. Three have come since. 944449b,
from signoff-6's RTL proof: the egress register's constant bits (each plane's `eg_aw_id[4:3]` and
`eg_w_strb[0]`) are driven by assignments instead of flops without a reset; the synthesized area
was 35,486 um2 after it (synth-6). The second, from signoff-8's setup report (worst path
`context_lookup.adm_imm_flag` to `completion.holder_check_epoch[1]`, -157.5 ps at SS): the
completion unit reads its three check flags from the flag flops and lets the fetch choose last
(see runs/2026-12-26-leaf-drivers.rst; commit 1d19508, with the bank compare written per bank in
the commit after it, which Icarus can elaborate). Its cycles are unchanged, and it adds 770 cells
to the completion unit (20,589 cells; 35,599 um2 synthesized, synth-8). signoff-10 is the first
pass with it; its worst setup endpoints are no longer in the completion unit. The third, from
two failing tests, is 5d4ea5e: the ring node's answer waits while `ring_out` holds a header, and the
completion record merges a bank error of the check cycle into bit 81 (133,053 cells and 35,559 um2
synthesized, synth-9).

## Targets and results

Figures from the sign-off run signoff-15 (`make signoff VT_FROM=6_eco SIGNOFF_ARGS=--record` with
`MEND_ROUNDS=0` in a fresh clone of 50a22ad, build folder kept up to eco-15, not a clean checkout:
vt-16 on eco-15 on route-13, extracted parasitics, no repair stage) unless another run is named;
our own checks ran inside it. signoff-11 (clean clone of 1e9ff71) is the last run of an empty
build folder; its figures are in the runs table.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk_core` at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | **WNS -56.3 ps, TNS -1.83 ns on 177 endpoints** (`context_lookup.ctxw_pred_id[1]` to `completion.waiting[148]`); met at TT (+76.9 ps) and FF (+132.3 ps); best of all passes -17.1 ps (signoff-13, earlier RTL) | signoff-15, 50a22ad |
| Hold at FF, 8 ps uncertainty | >= 0 | **WNS -20.1 ps, TNS -1.71 ns on 216 endpoints** (worst `ctx_data[106]` to `context_lookup.write_word[106]/D`); **-7.0 ps on 25 at TT**; +2.3 ps at SS | signoff-15, 50a22ad |
| Throughput, four saturated planes | 4000 beats per 1000 cycles | 4000 | bench `workload` in signoff-15 |
| 800 Gb/s offered, mixed chunk sizes | `tready` never low | never low, 2948 beats per 1000 cycles | bench `offered` in signoff-15 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench passes (16 of 16 items); 100% of 1,289 lines and 461 branches; 29 of 30 and 19 of 20 mutants caught, survivors 19 and 94 (read as equivalent) | signoff-15 |
| Gate-level simulation | every bench run passes on the synthesized and final netlists | passes (24 of 24) | signoff-15 |
| RTL proof | every register's next state equal to the RTL | 30,469 of 30,530 registers' next states proved, every output, clock, reset and macro input proved; 0 differences in 64 random runs of 20,000 cycles | signoff-15 |
| Banned instances | 0 | 0 in every netlist from synthesis to the final one | `cells-all` in signoff-15 |
| SLVT share of standard cells | at most 32% | 11.1% synthesized, 11.2% final | `cells-all` in signoff-15 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | **133,053 cells**, `FENCE_ENTRIES` = 32 | synth-9, 5d4ea5e |
| Outline | height 1.3 x width, 50% starting utilization | die 238.788 x 310.5 um (74,143.7 um2); 56.1% after the tree, repair and routing | `reports` in signoff-15 |
| Routing | no overflow, no router marker, signals on M2 to M7 | route-13: 0 router violations; eco-15: **1 router violation** (M2 spacing, `net7560` against the context SRAM), carried on by the mend; sign-off's routing check: 1 marker | route-13, eco-15, signoff-15 |
| DRC, LVS | clean | both pass (kit deck on 154 of 768 windows) | signoff-15 |
| Static IR drop per rail | at most 3% | 1.38% VDD, 1.40% VSS | signoff-15 |
| Power at TT, sustained workload | (reported) | 200.4 mW (estimate: SRAMs at 5 mW, typical-only views) | signoff-15 |
| Signal slew | 320 ps (Liberty and SDC) | **81 pins over at SS** (worst `_178502_/A`, 594.7 ps, on a 191 um net of a flop), **11 at TT, 8 at FF** | signoff-15 |
| Clock-pin slew | 60 ps on every clock-path pin at every corner (SDC); sign-off's own 60 ps at TT on clock pins | 40.8 ps at register clock pins at SS, 32.7 ps at TT, 29.9 ps at FF; **inside the tree 83.4 ps at SS (12 pins over, worst `clkbuf_0_plane[0].ingress.egress_clk/A`), 72.1 ps at TT and 70.2 ps at FF (2 pins over each, worst `clkbuf_2_2_0_clk_core_regs/A`)** (sign-off's clocks check: 27.0 ps at TT, passes) | `reports` in signoff-15 |
| Port registers near the mean clock arrival | within 47.15 ps at every corner | **49.2 ps at SS (6 of 6,236 over, worst `plane[0].ingress.ev_beats_in`)**, 42.1 ps at TT, 38.0 ps at FF | signoff-15's clocks check |
| Clock insertion, `clk_core` registers at SS | (reported) | 441.8 to 547.3 ps, mean 486.7 ps, spread 105.5 ps | `reports` in signoff-15 |
| SRAM clock advance at FF | at least 45 ps | 56.8 ps | `reports` in signoff-15 |
| CI | 20 minutes | **passed in 1588 s at the landing of 50a22ad (the machine's CI), over the 20 minutes**; 762 s at 2a2f51a | `.ci/run` |

Figures name their run in [runs/](runs/README.rst).

## Tools

The project needs, on `PATH`: the machine's `signoff` command (the sign-off of this project; only
its SIGNOFF PASS signs the block off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, and rumur for `make model`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow`); no kit file is copied into the repository.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | builds the top-level testbench with Verilator and runs its twelve runs |
| `signoff run signoff/wpe.toml --only lock,design,bench` | the sign-off of the sources and the bench (the test command of CI) |
| `make model` | the two Murphi models and their fault copies (outside CI, about 10 minutes on two threads) |
| `make synth` | the approved cell list, synthesis with scan flops and clock gates, cells per unit and the list check |
| `make cells-selftest` | shows the list check failing on a netlist with a banned cell |
| `make place` | floorplan, power grid and placement, with placed timing in `build/pnr/4_place.json` |
| `make xcheck`, `make xcheck-selftest` | the four-state Icarus check of the outputs after reset, and the same check failing without a core reset |
| `make checks`, `make checks-fail` | the floorplan and scan targets on the placed design, and their check failing on a spoiled copy |
| `make cts`, `make route`, `make eco`, `make fix`, `make vt`, `make close`, `make final` | clock tree with gate copies and gate trees of one buffer, root buffers, long-wire buffers, gate balancing, SRAM clock taps and delay stages, scan reorder and repair; a global route that assigns layers with each net's resistance in view, electrical, setup (20 ps margin) and hold (10 ps) repair on its wires (written as SPEF, changed nets on placement estimates), an incremental global route of the changed nets, and a detailed route; the ECO's clock edits (SRAM clock buffers and delay stages, split tree nets, SRAM advance trim) and their extraction in a session of their own (`flow/eco/eco_clock.tcl`, also `make eco-clock`), then, in a session that reads the SDC after that extraction, port buffers and electrical, setup and hold repair (extractions in sessions of their own), every signal wire taken off (clock nets keep theirs), a full global route (resistance-aware) for the demand of every net, an incremental global route of the nets that repair changed, the other nets given back the route stage's guides, and a detailed route of every signal net; a stage whose route leaves router violations goes on to the mend (`flow/eco/mend.tcl`: the nets that the violations name lose their wires, their guides are widened by two cells and lifted two layers up between their pins, and they are routed again, up to `MEND_ROUNDS` rounds (3), until a round repeats the last one's report; the database with the fewest violations goes on when it has at most `MEND_OPEN_LIMIT` (10), its report kept as `<stage>_open_violations.rpt` for the sign-off's routing check, and more fail the stage); nets over the slew limit split, the drivers of clock nets with a load over 55 ps at SS sized up on their routed wires, then electrical repair and setup and hold repair to a margin of 15 ps on the ECO's extraction, and, as in the ECO, every signal wire off, a full and an incremental global route, the unchanged nets on the ECO's guides and a detailed route of every signal net; setup, then slew and hold repair by threshold-voltage swaps alone on the routed database; with `make close`, a last bounded setup and hold repair on that database and a route of the nets that it changes on the kept wires of all others (`FINAL_FROM=6_close` signs it); fill, GDS and hand-off SDCs from that database (`VT_FROM=6_eco` runs the swaps on the ECO's database without the repair stage; `FINAL_FROM=6_fix`, `6_eco` or `6_route` signs an earlier database instead) |
| `make mend-fail` | the mend of an ECO stage's router violations (`flow/eco/mend.tcl`) on a link to the route stage's database, given a router report whose violation names no net and one that names a net the database does not hold (it must stop on each before any route), and one violation with `MEND_OPEN_LIMIT=0` (it must fail the stage) |
| `make route-fail` | the ECO stages' route on kept wires with a stand-in router that stops once on a pin (DRT-1231) and routes nothing: the route must take that net's wire off and run again, and the stage's check must reject the unrouted net |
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

Every miss stands in `signoff/pending` with its figure, keyed by the item that fails.

- The newest layout (route-14, eco-17, fix-7, vt-17 at 7accb83) has not been signed off; its
  figures are the stages' own. On them it misses hold at FF (-4.6 ps, TNS -0.06 ns, after the vt
  stage's 330 hold swaps left 100 endpoints under its 2 ps target) and setup at SS (-41.1 ps).
  Its port skew and clock-tree slew were not measured. `signoff/pending` still holds signoff-15's
  rows: a `make signoff` of this commit rebuilds this newer layout, and its slew and TT-hold rows
  would then name no miss (the partial run above found none).
- Each route of every signal net moves timing: eco-17 lost 53.2 ps of setup at SS against its
  repair's estimate, and fix-7 25.3 ps of setup and 10.6 ps of hold at FF with 987 nets changed,
  although the nets that they left alone kept their old guides (the global route had given 82,618
  and 91,433 of them other guides). Which routes moved was not traced. The route of the changed
  nets alone on kept wires, which moves nothing else, did not end clean on eco-15 (fix-5: 9,720
  violations) nor on route-17 (our trial of the ECO's repairs with that route: 2,169 nets
  changed, about 7,600 violations after three iterations and four DRT-1231 stops on scan pins of
  untouched registers, stopped); what blocks those pins was not found.
- signoff-15's layout (eco-15) keeps its misses under `signoff/pending`: one router violation (M2
  spacing between `net7560` and the context SRAM), hold at FF (-20.1 ps) and TT (-7.0 ps), port
  skew at SS (49.2 ps against 47.15 ps) and 12 clock-tree pins over 60 ps at SS in our slew
  report. eco-17 and fix-7 routed with 0 violations, but no sign-off has read them.
- Setup at SS has been missed by eleven signed-off passes with different fixes (-314.2, -137.6,
  -250.6, -250.8, -245.0, -157.5, -49.7, -51.1, -61.1, -17.1 and, without the repair stage,
  -56.3 ps); the best is signoff-13's. vt-17 reads -41.1 ps on its own extraction.
- route-14 and route-15 did not repeat route-13 on the same inputs and thread counts (-148.5 and
  -67.8 against -252.0 ps of setup at global route); route-16 gave route-13's figures exactly, and
  a trial gave them on three threads as well. The plain global route's figure follows which long
  nets it leaves on M2 and M3 (runs/2027-01-01-resistance-aware.rst); which input differed between
  those routes was not traced. From d3c5ea0 the global route is resistance-aware; whether it
  repeats from one empty build folder to the next has not been seen yet.
- route-17 lost 40.7 ps of setup at SS between its global-route wires (after repair to a 20 ps
  margin) and its extraction; the margin does not yet cover the detailed route.
- The block is 133,053 cells at synthesis (synth-9) against the specification's estimate of about
  50,000 and the 100,000 ceiling of the limits; the size check's margin of 1.5 times holds.
- The ECO's clock edits (flow/eco/eco_clock.tcl) read the SDC on routed wires without
  parasitics; its repairs read it again after their extraction (62b862a). The repair stage reads
  it once, before its tree mend, so its closing figures keep a reference register chosen before
  the mend (vt-17, which reads it on fix-7's extraction, read hold at FF -9.3 ps where fix-7 had
  read -11.7 ps). The hand-off SDC chooses its reference register on placement wires
  (sign-off reads the flow's SDC, so its verdict does not depend on it).
- In `ring_reset`, all 80 lone-header cases put the header behind a waiting answer, at five phases of
  `clk_ring` against `clk_core`, with nine kinds of lone header (requests for this node and the
  next, ENUMERATE, answers, unused commands). Lone requests with the node's own ID go to an idle
  node, and a lone ENUMERATE to a node without an ID. The new `record` run takes the late-error
  sweep out of `coverage` and repeats it with `cmpl_ready` low (the record waits in the output
  register, in the skid register, or pending behind both) and at random, on three arrangements of
  planes and masters. It also offers a duplicate of the final chunk and a context word for its ID
  in each cycle around the full flag, which gives the pipeline model's `ADMIT_HOLDER` and
  `TAKE_CLEARS_PENDING` their bench tests. Each new check failed on a scratch copy of the RTL with
  the fault that it aims at (commit f77efa9 lists them). At f77efa9, `make bench` passed its twelve
  runs in 26 s, `signoff run signoff/wpe.toml --only lock,design,bench` passed, and `--only
  mutants,coverage` caught 29 of 30 and 19 of 20 mutants with 100% of lines and branches (the
  same survivors, 19 and 94).
- Still not reached by the bench: at all five phases a READ on an idle ring was answered in 10 ring
  cycles, so the phase sweep changes only which `clk_core` edge samples the crossing and never the
  ring-side timing, and every run uses one period of each clock. The duplicates and context words
  of the `record` run aim at the completion unit's assertion that no context write or immediate
  admit of a taken message comes in its check cycle, but no run shows one of them landing in a
  take cycle, and the two scratch copies that tried to make the assertion fire failed other checks
  first.
- Two mutants survive the bench: 94 (`plane[2].ingress.answer_valid` inverted, which loads the
  entry one cycle later with the same value) and 19 (a register file's write clock inverted, whose
  writes the coverage pipeline forwards anyway). Both were read as equivalent, not proved.
- The interface document's short-message rates are one measurement of the `short` run; another
  run on 8 queue pairs read about 950 beats per 1000 cycles at 128 bytes, and what differed from
  the table's run was not found.
- CI passed in 1588 s at the landing of 50a22ad, over the 20 minutes of the target (762 s at
  2a2f51a); which of its steps grew was not measured.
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
