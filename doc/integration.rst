=======================
wpe integration notes
=======================

``wpe`` is a flat hard block on ASAP7, 238.788 x 310.5 um, with 14 SRAM macros inside. The NIC
carries two instances, one for each host attachment. Network traffic enters on the west edge from
the plane MACs, host writes, completion records and fence releases leave on the east edge, and a
neighbour's 576-bit bus passes through from north to south. The port functions and handshakes are
given in the interface document. This note covers what the top needs to place, clock, reset, test
and power the block.

Figures change with every closing run, so they are kept in one table at the end (see Figures), and
the text refers to them by name.

Views
=====

``make handoff`` builds every view from the final database of the run that sign-off judges
(``build/pnr/6_final.odb`` and its GDS) into ``build/handoff``. ``manifest.txt`` there lists each
file with its size and the script that wrote it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``wpe.gds``, ``wpe.odb``
     - Streamed layout and routed database (links to the final stage's files)
   * - ``wpe.lef``
     - Abstract: outline, signal pins, VDD and VSS pins on M9, obstructions on M1 to M8
   * - ``wpe_ss.lib``, ``wpe_tt.lib``, ``wpe_ff.lib``
     - Timing models in functional mode, one corner each, with the clock tree inside
   * - ``wpe.v``
     - Scan-inserted final netlist with the RTL's port buses, without fill, decap and tap cells
   * - ``wpe_max.spef``, ``wpe_min.spef``
     - Extracted parasitics. The kit's rcx rules hold one process model, so both files are the same
       extraction.
   * - ``wpe_func.sdc``, ``wpe_shift.sdc``
     - Constraints of the two modes, with the port budgets tied to a register clock pin of the
       built tree
   * - ``wpe_model.sdc``
     - ``wpe_func.sdc`` without ``set_driving_cell``, from which the timing models are written
   * - ``pins/``, ``cells/``
     - Pin order with its generator, and the approved-list scripts with the list and
       ``dont_use.txt`` of this build

Each timing model is written in an OpenROAD session of its own. With several corners loaded, the
fast model takes the slow clock-to-output, which would hide hold misses at the top. The models are
written without a driving cell on the ports, because the tool would otherwise add the clock port's
driver to every arc. Every port of the block is registered, and no port arc passes an SRAM (each
model session counts them and writes the result into the Liberty ``comment``). The SRAMs have
typical-only views, derated 10% both ways, so internal slack at SS and FF is an estimate, but the
port arcs in the models are not.

Placement
=========

The block is placed R0 or MX. MX keeps the west edge facing the plane MACs and the M9 supply pins at
the same x. It swaps the north and south edges, so a mirrored copy takes the pass-through bus in
from the south and sends it out north, and its west and east pins run in the reverse order from
north to south. Note that the die height (310.5 um) is a whole number of 0.27 um rows but not of
the M4 and M6 track pitches, so a mirrored copy must be placed with ``place_macro``, which puts it
on the tracks. MY and R180 would turn the plane ports away from the MACs and are not allowed.

Signals route inside on M2 to M7, and M8 and M9 carry power only. The abstract obstructs M1 to M8
over the whole outline, so the top must route no wire across the block below M9.

Pins
====

Pins stand on the edges as ``flow/pins/wpe.pins`` orders them. West and east pins alternate between
M4 and M6, and north and south pins between M5 and M7. Each interface sits beside the unit that
serves it.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Edge
     - Ports
     - Pins
     - Position (y from the south edge, x from the west edge)
   * - West
     - ``pl0_`` to ``pl3_``, 326 pins each
     - 1,304
     - ``pl0_`` at y 233 to 300 um, ``pl1_`` 166 to 233, ``pl2_`` 77 to 144, ``pl3_`` 10 to 77
   * - West
     - ``ctx_``
     - 130
     - y 153 to 166 um
   * - West
     - ``clk_core``, ``clk_ring``, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 22
     - y 151 to 153 um (``clk_core`` at 153.08 on M4, ``clk_ring`` at 150.99 on M6)
   * - West
     - ``ring_``
     - 66
     - y 144 to 151 um
   * - East
     - ``wm0_`` to ``wm3_``, 384 pins each
     - 1,536
     - same rows as ``pl0_`` to ``pl3_``
   * - East
     - ``cmpl_``, ``fence_``
     - 231
     - ``cmpl_`` at y 154 to 166 um, ``fence_`` 144 to 154
   * - North
     - ``pt_in[575:0]``
     - 576
     - x 76.5 to 136.4 um
   * - South
     - ``pt_out[575:0]``
     - 576
     - x 76.5 to 136.4 um

The pass-through keeps the neighbour's own bit order. Bit 0 is westmost and the bits ascend to the
east on both edges, and ``pt_in[i]`` and ``pt_out[i]`` share one x and one layer. Each bit passes two
flop stages on ``clk_core``, stage 1 under the north pins and stage 2 over the south pins, so
``pt_out`` follows ``pt_in`` by two cycles. The stages have no reset and keep running during a core
reset. Two copies stacked north to south in the same orientation line up bit for bit, so the top
can join one copy's ``pt_out`` to the other's ``pt_in`` with straight wires.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk_core``
     - 943 ps
     - Every unit but the ring node, the pass-through included. Scan chains 0 to 6.
   * - ``clk_ring``
     - 4.0 ns
     - Ring node and its side of the register handshake. Scan chain 7.

``clk_ring`` is asynchronous to ``clk_core``. The only crossings are the register handshake and the
reset synchronizers, each through two flops, so the top must declare the two clocks asynchronous
and time no path between them. In the ``shift`` mode both clocks run at 10 ns.

The block's tree starts at its clock pins. The top must balance its own registers that talk to the
block to the insertion delay of the block's registers (Figures, rows "insertion"). The timing
models carry the same tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.
Note that the tree is about 500 ps deep at SS, so a top balanced to a different figure, for example
to an abstract written before routing, will miss hold at the ports.

Every port budget in the SDCs is counted from the mean clock arrival at the block's registers, not
from the clock pin. The hand-off SDCs name one register clock pin as ``-reference_pin``, chosen near
that mean. The budgets are the external delays, in and out, of the specification's targets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
   * - ``pl*_``, ``ctx_``
     - ``clk_core``
     - 380 ps
   * - ``wm*_``, ``cmpl_``, ``fence_``
     - ``clk_core``
     - 500 ps
   * - ``pt_in``, ``pt_out``
     - ``clk_core``
     - 425 ps
   * - ``ring_``
     - ``clk_ring``
     - 1.6 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (functional mode)
     - ``clk_core``
     - 470 ps
   * - ``scan_in[7]``, ``scan_out[7]`` (functional mode)
     - ``clk_ring``
     - 2.0 ns
   * - every port, ``shift`` mode
     - both, 10 ns
     - 4.0 ns

A port register that sits early or late against the mean arrival spends its skew out of the
block's share, so the top's share is the external delay whatever the skew. At the closing run the
skew of the port registers against that mean is over its limit (Figures, row "port skew").

Resets
======

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active-low inputs, each synchronized by two
flops in both domains. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Every core unit, all message state, configuration and status counters. The coverage banks
       are cleared after release, and ``tready`` and ``ctx_ready`` rise at the 67th ``clk_core``
       edge after the pin rises.
     - Ring node with its ID, frames passing on the ring, the pass-through
   * - ``rst_ring_n``
     - Ring node and its ID (the ring must enumerate again), the ring side of the handshake
     - Core configuration, status counters and all traffic

The minimum length of either reset, alone or together, is 64 ns (68 ``clk_core`` and 16
``clk_ring`` cycles). The host-side AXI slaves of the write masters must be reset with
``rst_core_n``. A core reset abandons the block's open bursts, so the slaves must drop every open
burst and response before ``bready`` can rise again. The 64 ns includes that time (68 core
cycles).

Scan
====

Full scan uses eight chains of SDFHx1 flops with scan enable on ``scan_en``. Chains 0 to 6 shift on
``clk_core`` and chain 7 on ``clk_ring``, so no chain crosses domains. Both ends of chains 0 to 6
lie at the west edge beside the scan ports.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Inverts
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_core``
     - 4,318
     - no
   * - 1 to 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk_core``
     - 4,319 each
     - yes
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - 216
     - no

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional (``func``)
     - 0
     - 0
     - 943 ps and 4.0 ns
   * - Shift (``shift``)
     - 1
     - 1 while shifting
     - both 10 ns

``test_mode`` replaces each synchronized reset by its raw pin. The clock gates take ``scan_en`` as
their test enable, so they pass the clock while shifting.

Power
=====

The block has one supply pair, VDD and VSS (0.7 V nominal), and its M9 straps are its supply
pins. The grid inside has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, joined to M6 by
stacked vias so that M7 stays free for signals. M5 straps run five times denser over the SRAMs to
reach their M4 supply pins.

.. list-table:: M9 supply pins, vertical straps 1.6 um wide over the full height
   :header-rows: 1

   * - Net
     - Straps
     - Left edge of the first
     - Pitch
   * - VSS
     - 43
     - x = 5.36 um
     - 5.4 um
   * - VDD
     - 43
     - x = 8.06 um
     - 5.4 um

The top must feed every strap, from a grid on M9 in line with them or from the pad layer above.

**Source assumption.** The block's drop is judged with the straps fed only where the top's Pad
straps cross them: one VDD and one VSS Pad strap every 50 um, the first VDD strap 17.75 um and the
first VSS strap 42.75 um above the block's south edge, with a V9 array on every M9 strap of the same
net that a Pad strap crosses (258 points per net, ``power.sources`` in ``signoff/wpe.toml``). A top
that feeds the straps more sparsely will see a larger drop inside the block than the figures below.

The specification allows 3% static drop per rail, and the drops of the top and the block add, so
the 3% is shared between them. The block's own drop (Figures, row "IR drop") is what the top must
leave for it. Each SRAM counts 5 mW in that analysis.

Two instances
=============

The two copies are independent. Each has its own ports, clock pins, resets and scan chains, and the
top need route nothing between them. Where they share the register ring, the top joins one copy's
``ring_out_`` to the other's ``ring_in_`` on the west edge. The ring has no backpressure, and a word
leaves a node two ``clk_ring`` edges after it was sampled. Where one neighbour bus passes through both,
the top joins ``pt_out`` of the first to ``pt_in`` of the second, with 425 ps budgeted at each end.
Each copy must be balanced to its own insertion delay, and a mirrored copy has the same tree.

Figures
=======

Every figure names its run and database. signoff-7 is the sign-off run of release 1.0, made by
``make signoff`` from a clean clone of commit 944449b (vt-2, the stage of threshold-voltage swaps on
eco-6, the ECO on route-7), and handoff-5 is ``make handoff`` on signoff-7's final database.
Figures that rest on the typical-only SRAM views or on estimated wires are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Figure
     - Value
     - Run
   * - insertion, ``clk_core`` registers, mean (min to max)
     - SS 498.3 ps (460.6 to 574.2), TT 380.0 (350.1 to 441.9), FF 312.7 (286.9 to 366.2)
     - signoff-7, own clock report
   * - insertion, ``clk_ring`` registers, mean (min to max)
     - SS 112.3 ps (110.1 to 114.8), TT 83.5 (81.8 to 85.8), FF 67.2 (65.8 to 69.5)
     - signoff-7, own clock report
   * - model clock tree path, ``clk_core``, min and max
     - SS 345.4 and 617.3 ps, TT 269.6 and 465.0, FF 225.6 and 380.7
     - handoff-5, Liberty
   * - model clock to output at the least load
     - SS 201.2 to 844.1 ps, TT 145.9 to 609.4, FF 114.3 to 491.5
     - handoff-5, Liberty
   * - model hold at inputs, largest
     - SS 423.5 ps, TT 326.0, FF 273.5 (``pl3_tdata[229]``)
     - handoff-5, Liberty
   * - port skew, port registers against the mean arrival
     - up to 75.8 ps at SS, 61.9 at TT, 53.5 at FF, against 47.2 ps (120, 117 and 68 of 6,235 port
       registers over, worst ``context_lookup.write_word[97]``)
     - signoff-7's clocks check, and our own session on its database
   * - setup and hold inside the block
     - setup at SS -245.0 ps and at TT -11.2 ps, hold at FF -12.6 ps and at SS -14.3 ps
       (estimate: typical-only SRAM views)
     - signoff-7
   * - IR drop, block alone
     - 1.37% VDD, 1.40% VSS on the grid described here, at the 258 source points per rail
       (estimate: SRAMs at 5 mW each)
     - signoff-7
   * - power at TT, sustained workload
     - 200.1 mW (estimate: SRAMs at 5 mW each, typical-only views)
     - signoff-7
   * - SRAM power assumed
     - 5 mW each, 14 macros
     - specification

Note that the block is not signed off. Setup, hold, the port-register window, and the signal and
clock slew miss at signoff-7, so a later release will move these figures. Each port that reaches
logic has a BUFx4 beside its pin.
