=======================
datca-wpe specification
=======================

The write placement engine (``wpe``) puts RDMA write data into host memory. A multi-plane NIC
sprays the chunks of each message over four network planes, in any order, and the block buffers
every beat while the message context is looked up. It then writes the beat to host memory through
one of four AXI4 write masters, chosen by host address, and tracks which 4 KB chunks of each message
have been written and acknowledged. When a message is complete the block sends a completion record
in queue-pair order and releases any fenced operation that waited for it.

The NIC carries two instances, one per host attachment. Each instance serves four planes at
200 Gb/s. The block is hardened flat on ASAP7 at 943 ps, on the yield-approved cell list. Ports,
field formats, handshakes and registers are specified in the datca-wpe interface document, and the
faults found in this plan are listed in the datca-wpe design review.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``clk_core``
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with 5% OCV. Hold is also met at FF.
   * - ``clk_ring``
     - 4.0 ns (250 MHz), asynchronous to ``clk_core``
   * - Scan shift mode
     - 10 ns on both clocks
   * - Clock uncertainty
     - 28 ps for setup, 8 ps for hold
   * - External delay, in and out
     - 380 ps for the planes and ``ctx_``, 500 ps for ``wm*_``, ``cmpl_`` and ``fence_``,
       425 ps for ``pt_``, 1.6 ns for ``ring_``
   * - Throughput
     - 4000 beats accepted per 1000 cycles with four saturated planes
   * - Floorplan
     - Rectangle with height 1.3 times width, 50% starting utilization. Signals on M1 to M7,
       M8 and M9 for power only.
   * - Static IR drop
     - At most 3% per rail, with 5 mW assumed for each SRAM macro
   * - Cell list
     - No instance outside the approved list in any netlist. SLVT share at most 32% of
       standard-cell instances.
   * - Size
     - About 50,000 cells and 14 SRAM macros. The limit file holds a ceiling of 100,000 cells.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Job
     - State
   * - Plane ingress (four)
     - Port skid register, staging of 128 beats, lookup request, host addresses, burst formation
       for its frame, read-ahead of the beats to send
     - Two 64x256 staging SRAMs each
   * - Context
     - Arbitrates the context write, the reads of waiting records and the four planes' lookups,
       checks each descriptor and returns the message base, beat count and final strobes
     - One 256x128 SRAM
   * - Placement crossbar
     - 4x4, 256 bits, connects plane p to master (p + f) mod 4 in frame f, registered at both ends
     - Flops
   * - Write master (four)
     - AW, W and B registers and skid buffers at the east edge
     - Flops
   * - Ack tracker (four)
     - Counts sent and acknowledged bursts of each chunk in flight (eight slots per plane) and
       sends the chunk's coverage update once the last burst is sent and every burst is answered
     - Flops
   * - Coverage
     - 4x4 bank arbiter, four banks by message ID bits [1:0], read-merge-write with forwarding,
       full detection, clear after reset
     - Four 64x64 1R1W register files
   * - Completion
     - Outstanding, full, epoch, error and link flags of every message, stored final immediates,
       the check that no chunk of a message is still in flight, the completion record
     - One 256x64 SRAM and per-message flops
   * - Fence tracker
     - ``FENCE_ENTRIES`` entries, one per fenced queue pair, each waiting for one message
     - Flops
   * - Ring and registers
     - Ring node on ``clk_ring``, registers in the core domain, a four-phase handshake between the
       two
     - Flops
   * - Pass-through
     - Two register stages of the neighbour's 576-bit bus, no reset and no logic
     - 1152 flops

Chunks and host addresses
-------------------------

A message has up to 64 chunks of 4 KB, and only its final chunk may be shorter. One AXI4-Stream
packet on a plane carries one chunk, and its descriptor (message ID, epoch, chunk index, offset,
last, immediate flag and immediate) is sampled with the first beat. The host address of beat b of
a chunk is the message base plus the chunk offset plus 32 b. Bases are 32-byte aligned, so every
beat is one aligned 32-byte word, and only the final beat of a message can have partial strobes.

Host addresses are interleaved over the write masters in 256-byte granules, so the master is
address bits [9:8]. A burst never crosses a granule, holds 1 to 8 beats and uses AWSIZE 5 and INCR
bursts. For example, chunk 2 of a message with base ``0x1000_0040`` starts at ``0x1000_2040``. Its
first six beats (``0x2040`` to ``0x20E0``) go to master 0, the next eight to master 1, and so on,
and its last two beats go to master 0 again.

Placement never writes outside [base, base + length). A burst is formed only from beats already in
the staging buffer, so an AW never waits for data that may not arrive.

Staging
-------

Each plane has two single-ported 64x256 SRAMs, and a beat pair shares one address in the two.
Beat i of the plane's running beat count is kept in SRAM i mod 2 at word (i / 2) mod 64. Arriving
beats alternate between the SRAMs, so each SRAM takes a write every other cycle and is free for a
read in between. Each SRAM has its own read walker, which reads the planned beats of that SRAM in
send order just ahead of the sender, into a small read buffer. A read that the sender needs in the
next cycle wins over the write, which then waits in the input register. Every word is freed on its
own once its beat has been read.

Because a granule is eight beats, the beats that one master receives from a chunk alternate between
the two SRAMs, even across the three granules in between that belong to other masters. Each walker
therefore needs a read only every other cycle at full rate.

Context lookup
--------------

The context SRAM holds one 128-bit word per message ID, written by the receive queue engine over
``ctx_``. The context write has absolute priority over lookups, which keeps its latency to the
completion unit fixed at ``CTX_WRITE_LATENCY`` (4 cycles). Every record reads its queue pair and
length back next, and the four planes share the remaining SRAM cycles by round robin. A lookup
checks the descriptor against the context and the completion unit's per-message state and either
admits the chunk or drops it with one of six causes. The causes and their counters are listed in
the interface document.

A plane has one lookup at a time and asks only while one of its ack slots is free, because an
admitted chunk takes its slot with the answer. The answer comes two cycles after the grant, and
the earliest grant is three cycles after the first beat passed the port, so a chunk is looked up
about five cycles after its first beat at best. A dropped chunk is never written to the host. Its
beats may already be in staging, and they are freed one per cycle, during which the plane asks for
no lookup.

The beat count of a chunk can only be checked at ``tlast``, because staging cuts through. Extra
beats are discarded and never written. A short chunk keeps the beats that came. In both cases the
chunk sets no coverage bit, but its update still passes through coverage, which ends its
flight.

Placement crossbar
------------------

Time is cut into common frames of eight cycles. In frame f, plane p is connected to master
(p + f) mod 4, so every master sees exactly one plane in every frame and no arbitration is needed.
For example, in frame 6 plane 1 is connected to master 3 and plane 2 to master 0. During its frame
a plane sends up to eight beats that are in staging and whose granule maps to the connected master,
as one or more bursts. The plane picks them one frame ahead, from its oldest chunks first. When a
master has no room (``awready`` or ``wready`` held low), the frame counts and the sends of every
plane stop together two cycles later, and two skid entries at each master channel absorb the beats
already on their way. Each plane registers the common run signal and keeps its own copy of the frame
count, so no frame count crosses the die.

Ack tracking
------------

Every admitted chunk takes one of the plane's eight ack slots, and its bursts carry
``awid = {plane, slot}``. The tracker counts bursts sent and B responses received per slot. Counts
are compared only after the chunk's last burst has been sent, because input can pause for longer
than the B latency half way through a chunk. Once every burst is answered, the tracker sends the
chunk's coverage update and frees the slot. An error response still sets the coverage bit and marks
the message in error.

Coverage and completion
-----------------------

Each message has a 64-bit bitmap with one bit per chunk, kept in bank (ID mod 4) at word ID / 4.
The bank arbiter grants one update per bank per cycle, so four updates on four banks proceed in
one cycle. The pipeline timing is fixed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 1
     - Bank arbiter grants, read address registered into the register file
   * - 2
     - Read data registered
   * - 3
     - Merge, full compare and write back. The chunk's bit is ORed into the word as the latest write
       left it. If one of the two updates ahead wrote the same word, its written word replaces the
       read data, because that write lands too late for the read to see. The younger of the two
       wins, since it already holds the older one's bits.
   * - 4
     - The completion decision is registered, and one ready message is chosen
   * - 5
     - Its immediate is read from the completion SRAM, and its queue pair and length from the
       context SRAM
   * - 6
     - Record checked and registered into the output register
   * - 7
     - ``cmpl_valid`` high, six cycles after the grant of the last update

A word that becomes full is written back as zero, and zero is also what is forwarded, so the next
message on the ID starts clean. If the message is already full (also through an update just ahead
in the pipeline), the word stays zero and the update only ends the chunk's flight. An update whose
epoch no longer matches its message is discarded. After every core reset the coverage unit writes
zero to all 64 words of the four banks, because the register files start with random contents.

A message is complete when its bitmap equals the mask of its chunk count and none of its admitted
chunks is still in flight. A chunk is in flight while it is held in an ack slot, in coverage cycle 2
or 3, or in the cycle between its admission and the opening of its slot, and the completion unit
compares a candidate record with all 41 of these holders instead of keeping a count. A late
duplicate that was admitted is therefore written before the record leaves, and never after. Once a
message is full, the lookup drops further chunks of it.

Records of one queue pair leave in the order the receive queue engine wrote their contexts. Every
context names the previous outstanding message on its queue pair, and a record whose predecessor is
still outstanding waits until that record has been accepted. The completion unit judges the link
once, when it takes the context write, against its own state and the record accept of the same
cycle. The message ID is free again once its record is accepted.

Fences
------

A fence request names an operation tag, its queue pair and the message and epoch it waits for. The
request scheduler holds a queue pair's later work behind its fence, so a queue pair has at most one
fence outstanding and the tracker keeps one entry per fenced queue pair. A fence is released once
the named record has been accepted, or at once if that message and epoch are not outstanding. The
judgement runs ``FENCE_JUDGE_DELAY`` (4) cycles after the request is offered, which is no shorter
than ``CTX_WRITE_LATENCY``, so a context written before the fence is always seen. Record accepts
during the delay count. Releases leave one per cycle.

Registers and ring
------------------

Configuration and status live in the core domain. The ring node on ``clk_ring`` takes register
requests from the 32-bit daisy chain and passes each one to the register block over a four-phase
request and acknowledge handshake with two-flop synchronizers. Every status counter saturates.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size um
     - Wrapper
   * - Staging, even and odd beats
     - 8
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - ``wpe_sram_64x256``
   * - Context
     - 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``wpe_sram_256x128``
   * - Coverage, 1R1W with bit mask
     - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``wpe_rf_64x64``
   * - Completion immediates
     - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``wpe_sram_256x64``

All macros run on ``clk_core`` and have their pins on the left edge on M4. Each sits behind a
wrapper, and the kit's behavioural models are replaced by our own with the LEF's pin names. Read
data is registered in the macro and appears the cycle after the read. Our models start with random
contents, because the real macros have no reset. A read and a write of one register-file word in one
cycle return the old word.

Sizes and margins
=================

Peak and offered rate
---------------------

At 943 ps a plane moves 256 bits x 1.0604 GHz = 271.5 Gb/s, and four planes move 1.086 Tb/s. The
offered load is four planes at 200 Gb/s, 800 Gb/s in all, which is 0.737 beats per plane per cycle
or about 2,950 beats per 1000 cycles for the block. The headroom of 26% lets staging drain after a
stall on the host side.

Throughput goal
---------------

The goal is 4000 beats per 1000 cycles with all four planes saturated by 4 KB chunks at random
32-byte aligned bases and B responses after 64 cycles, which is one beat per plane per cycle.

The frame crossbar reaches it because the order in which beats arrive matches the order in which
frames visit the masters. Beats arrive in address order, eight per granule, and consecutive
granules map to masters m, m + 1, m + 2 and m + 3 in turn. For every plane the connected master also
advances by one per frame. The eight beats of a granule arrive within eight cycles and leave in a
later frame of that master, and the next granule for the same master arrives 32 cycles after it,
just as that master comes round again. Each master gets one plane per frame, each plane sends eight
beats per frame, and nothing waits at the head of a queue. Within a chunk the phase between arrival
and frames is constant. Only at a chunk boundary can it jump, and the beats then wait for up to
three extra frames, which staging absorbs. A burst that would
start part way through a granule (a base not aligned to 256 bytes) is simply a shorter burst, and
the frame fills with the next granule of the same master.

The older scheme of whole-burst grants by a round-robin arbiter lost eight cycles whenever two
planes started a chunk on the same master, which a saturated plane never recovers.

Staging depth
-------------

A beat stays in staging from its write until its frame comes. Sends are planned one frame ahead,
so the longest stay is the lookup latency (about five cycles), one frame of planning, up to four
frames of rotation wait and the write and read (about four cycles), about 50 cycles in all. At one
beat per cycle a plane then holds about 50 beats. The two 64-word SRAMs give 128 beats, which is one
whole 4 KB chunk, so a chunk whose lookup waits behind context writes or other planes is still
absorbed. The rest is margin for
phase jumps at chunk boundaries and for host stalls. At the offered 0.737 beats per cycle, each
beat of free staging absorbs about 1.36 cycles of stall before ``tready`` falls.

Ack slots and B latency
-----------------------

A slot is held from the lookup that admits a chunk until its last B response has been counted and
the coverage update is sent. For a chunk of n beats that is n cycles of sending, the B latency L and
an overhead X of lookup, frame waits, crossbar, master and tracker registers. The ``short`` run puts
X at 50 to 90 cycles (see the interface document, section Rate for short messages). A plane at full
rate starts a 4 KB chunk every 128 cycles, so eight slots keep it at full rate while

  128 + L + X <= 8 x 128 = 1024 cycles,

that is for B latencies up to about 800 cycles.

Short messages
--------------

A short chunk holds its slot for almost as long as a 4 KB chunk, because the B latency dominates,
so the slots rather than the crossbar limit the rate of short messages. The rate is derived in the
datca-wpe interface document (section Rate for short messages). The context SRAM is the other
limit for one-chunk messages, because each message needs its context write, its lookup and the read
of its record fields from that single port.

Coverage and completion timing
------------------------------

Coverage work is one update per chunk, so even four planes on one bank need only four bank cycles
per four chunks, and chunks of four beats or more never wait at the banks in steady state.

Counting the grant of a message's last update as cycle 1, ``cmpl_valid`` is high in cycle 7 when
nothing contends, six cycles after the update, which is the bound that the requirements set. The
plan's table had the record one cycle earlier (cycle 6); the RTL registers the completion decision
once more before the choice of the record, to keep the 256-message state off the record path. The record waits one cycle for every older update granted first on the same bank,
for a context write or an immediate write that takes one of the two SRAMs in the cycle it reads
them, and while the output register holds a record that has not been accepted. A record whose predecessor is still outstanding, or
whose check fails, is marked pending and found again later by a pipelined search over the 256
messages, which takes a few cycles more.

The forwarding distance follows from the register file timing. An update reads its word at the
end of cycle 1 and writes it at the end of cycle 3. The updates one and two places ahead on the same
bank write at the end of the reader's cycles 2 and 1, and a write on the same edge as the read is
not seen by that read. Both must therefore be forwarded, and none further back.

Port path budgets
-----------------

Every port is registered inside the block within about 20 um of its pin. The budget inside the
block is the clock period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External delay
     - Inside
   * - ``pl*_``, ``ctx_``
     - 943 ps
     - 380 ps
     - 535 ps
   * - ``wm*_``, ``cmpl_``, ``fence_``
     - 943 ps
     - 500 ps
     - 415 ps
   * - ``pt_``
     - 943 ps
     - 425 ps
     - 490 ps
   * - ``ring_``
     - 4.0 ns
     - 1.6 ns
     - 2.37 ns

The external delays are counted from the mean clock arrival at the registers, so the insertion
delay itself costs nothing, but the skew of a port register against that mean does. On an output
the clock to output of the register (about 90 ps for SDFHx1 at 3 fF in the kit's SS Liberty), its
skew and the wire to the pin come out of the budget. An east output keeps about 325 ps for skew and
wire, so the port registers stay at the edge and their clock branch is kept even.

SRAM clock advance and hold
---------------------------

The macros' Liberty is typical only, so we derate it by 10%: 240 ps clock to output and 55 ps setup
and hold. The 2,892 data, address and control inputs of the 14 macros are driven straight from
flops with a fast clock to output (31 ps at FF). The kit's hold buffers have fractional drives and
are off the list, so the macro clock pins are clocked ahead of the register tree instead.

.. list-table::
   :header-rows: 1

   * - Quantity
     - FF
     - SS
   * - Macro clock advance
     - at least 45 ps
     - about 85 ps
   * - Hold slack at macro inputs (advance + 31 ps - 55 ps - 8 ps)
     - 13 ps before wire delay
     -
   * - Write path (943 - 85 - 28 - 55 - 90 ps)
     -
     - about 685 ps
   * - Read data valid after the register clock (240 - 85 ps)
     -
     - 155 ps

The advance comes from fewer buffers on the macro clock branch, so it scales with buffer delay and
is about 1.9 times larger at SS. Any remaining hold repair uses BUFx2.

Outline from utilization
------------------------

The 14 macros cover 15,492 um2 (eight staging SRAMs of 33.25 x 46.8 um, the context SRAM of
16.72 x 84.0 um, four register files of 8.36 x 28.0 um and the completion SRAM of 16.72 x 42.0 um).
At 50% utilization the core area is twice the cell and macro area. The die is 1.3 times as high as
it is wide, and the core sits 2.16 um (one macro grid step) inside it, so the die width W follows
from

  (W - 4.32 um) x (1.3 W - 4.32 um) = 2 x (A_cells + 15,492 um2).

The first estimate of 11,500 um2 of standard cells gives a die of 208 x 270 um and a core of
203 x 266 um. The outline is fixed at RTL freeze from the synthesized area (see Size).

The floorplan sets two lower bounds. Four plane slots of at least 50.8 um (a 46.8 um SRAM and its
halos), the 22 um middle band and two 8 um edge bands need a core height of 241 um. Across the core,
the west strip and the plane band take 107.5 um (16 + 33.25 + 25 + 33.25), the centre column up to
the context SRAM another 28.7 um, and the completion column with the 16 um east strip 38.7 um, which
leaves the east region for the crossbar, the ack trackers and the fence tracker. At the first
estimate that region is 28 um wide, and it grows by about 3.5 um for every 1,000 um2 of cells. The
height bound is reached first, at about 6,800 um2 of cells.

West strip
----------

Each plane registers 325 input bits at its port (256 data, 67 user, last and valid) in two port
registers, so its port holds about 650 scan flops. At 0.36 um2 for SDFHx1 plus muxes and buffers
that is about 300 um2. A strip of 16 um beside a 46.8 um plane tile gives 749 um2, so the port logic
fills about 40% and leaves room for taps, clock buffers and clock gates. A strip of 8 um (374 um2)
would have been 80% full before any of those. The context port, the ring and the test ports sit in
the middle band between the second and third plane tiles.

Pass-through corridor
---------------------

The pass-through runs straight north to south in a corridor 60 um wide over the east staging SRAMs,
the gap beside them and the context SRAM. The pin order splits the bus over M5 and M7, 288 bits on
each, and gives ``pt_in[i]`` and ``pt_out[i]`` the same x and layer. At the 0.064 um M7 pitch the
corridor has 937 tracks, and the 288 wires take 31% of them. M7 carries no power straps, because
M6 joins M8 by stacked vias. At the 0.048 um M5 pitch the corridor has 1,250 tracks, less the M5
power straps, and the wires take about a quarter of them. The rest is left for the vias and the
few vertical nets of the centre column. The macros obstruct only M1 to M4, so the corridor may cross
them.

Stage 1 sits under the north pins and stage 2 over the south pins, so the path between them
crosses the full height in one cycle. A 267 um M7 wire is about 37 fF. From the kit's SS Liberty an
SDFHx1 would give about 530 ps of slew into that load, far over the 320 ps limit, while an SDFHx4
gives about 145 ps before wire resistance. Stage 1 therefore uses a strong flop, or a repeater at
mid-height outside the macros.

Floorplan
=========

The die is a rectangle 1.3 times as high as it is wide. Data flows from west to east, and the
floorplan script places every macro by query on a grid of 0.432 x 2.16 um, so that the M4 pins on
its left edge land on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West strip, 16 um
     - Port registers of the four planes, each beside its plane tile
   * - North and south bands, 8 um
     - Pass-through stage 1 under the north pins, stage 2 over the south pins
   * - Plane band, from x = 16 to 107.5 um
     - Four plane tiles, plane 0 to the north. Each tile has its even-beat SRAM mirrored (MY) and its
       odd-beat SRAM (R0), both facing the 25 um logic channel between them.
   * - Middle band, 22 um
     - Between the second and third tiles. Context port, ring, clocks, resets and test ports on the
       west edge, ``cmpl_`` and ``fence_`` on the east edge.
   * - Centre column
     - Context SRAM at mid-height, 10 um east of the plane band with its pins facing west, plane
       egress registers and lookup
   * - East region
     - Crossbar, ack trackers and fence tracker
   * - Completion column
     - Completion SRAM at mid-height, coverage banks 1 and 0 above it and 2 and 3 below, 6 um apart
   * - East strip, 16 um
     - Write master port registers (master m beside plane tile m), record and fence registers in the
       middle band

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - Four planes (326 each, on M4 and M6), ``ctx_`` (130), ``ring_`` (66), clocks, resets and
       scan (22)
     - 1,522
   * - East
     - Four write masters (384 each, on M4 and M6), ``cmpl_`` (130), ``fence_`` (101)
     - 1,767
   * - North
     - ``pt_in``, on M5 and M7
     - 576
   * - South
     - ``pt_out``, on M5 and M7
     - 576

Macros are placed R0 or MY only, because R90 would turn their M4 pins off the track grid. Each
macro keeps a 2 um halo, and a 5 um soft blockage in front of its pin edge keeps room for hold
repair. The crossbar crosses the corridor on M4 and M6.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9
straps for power alone, joined to M6 by stacked vias so that M7 stays free for signals. M5 straps
cross every macro to reach its M4 supply pins. The M9 straps are the block's supply pins and the
parent grid feeds them.

Clocks, resets and test
=======================

Clocks
------

``clk_core`` clocks everything except the ring node, which runs on ``clk_ring``. The two are
asynchronous, and the only crossings are the register handshake and the reset synchronizers, all
through two-flop synchronizers (``wpe_sync``). The handshake's request, acknowledge and the fields
they qualify, and the two reset inputs, are bounded by a maximum delay of one core period and have
no hold check. The fields stay still while their request or acknowledge is high, and the far side
samples them only two synchronizer cycles later.

Clock gates (``wpe_clock_gate``, an ICGx1 with SE tied to ``scan_en``) sit on registers that load
rarely or are wide, for example the plane port, read-buffer and egress registers, the write master W
data, each fence entry and each message's predecessor ID in the completion unit. A gate there
replaces a load mux on every bit. The pass-through has no gate.

Clock tree
----------

Placement clones every clock gate until each copy clocks at most 24 registers. The registers of a
gate are split in two by position, again and again, and each group gets its own copy of the gate
at its centre, so that a gate sits beside the registers it clocks and drives them without a tree
of its own. The 767 copies bring the block to 1,200 gates.

The tree builder then works on the registers and gate copies alone. The SRAM clock pins are taken
off ``clk_core`` first, because the builder would give the 14 macros a tree of their own, clocked
far from the registers. Each clock port drives a BUFx16f placed beside its pin, so the long wire
from the west edge to the tree's root is driven by a strong buffer and not by the port. After the
tree, each gated group whose mean arrival at SS is more than 12 ps before the median of all
``clk_core`` registers gets a chain of BUFx4 ahead of its gate's clock pin, which also moves the
gate's enable check later.

A tree buffer that sits alone on its input net and drives two to four buffers more than 15 um
from their middle moves to that middle, so that the wire from the tree's top buffers to the first
level is split between two drivers. A tree buffer that drives five or more buffers, with all its
loads within a 40 um box, and stands more than 15 um from their middle moves there too: where the
builder's branch point fell on a staging SRAM, such a buffer stood at the macro's edge with its
leaf buffers on the far side. Then a tree buffer left driving loads more than 60 um away moves to
their centre, and loads that stay far, or a single load more than 80 um away, get a chain of
BUFx12 toward them. Those chains come after the builder's balancing, so the registers behind them
are late by the chain's delay. Each chain's first buffer is then fed from a net higher in the
tree, through a BUFx12 halfway where that net's driver is more than 40 um away: of up to four
higher nets, the one that brings the chain's registers nearest the mean arrival of the clock at
SS on placement estimates, provided that no load of the nets it touches reads more than 55 ps of
slew there.

Each SRAM then gets a BUFx4 of its own, fed from the ungated register tree at the latest net that
still clocks it at least 55 ps, and at most 80 ps, ahead of its own registers at FF. Its own
registers are those that launch its inputs or capture its outputs (see SRAM clock advance and
hold). Tree nets come in steps of one buffer, so a macro that finds no net inside that window
after four rounds takes the latest net that clocks it at least 45 ps ahead.

The scan chains were stitched by position before the tree existed. Once the tree is built, each
chain is reordered so that a hop stays within one leaf net where it can, because a hop between two
branches needs hold buffers for the skew between them.

Buffers are BUFx16f at the root and BUFx12 elsewhere, in LVT, and clock wires are estimated on M5.
Hold is repaired before setup, at both corners, with BUFx2 alone.

Both SDCs limit clock-path slew to 60 ps at every corner and mode, the clock-pin limit that
sign-off applies at the typical corner. The flow loads SS and FF together, so the tree is built and
repaired to the limit at SS, where its slews are the largest. On the routed wires, the ECO splits a
tree net of four or more buffers whose inputs read more than 55 ps at SS on the route stage's
extraction. The split puts a second driver on the same input net, which takes the farther half of
the loads. The repair stage then takes every clock net with a load over 55 ps at SS on the ECO's
extraction: a buffer with two or more loads is split the same way, and any other driver, most
often a clock gate with a long wire to its gated tree, goes up in size.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active-low inputs. Each is synchronized by two
flops in its own domain and applied synchronously, because no ASAP7 scan flop has an asynchronous
clear. Each is also synchronized into the other domain, so that a handshake in progress is abandoned
on both sides and never waits for a domain held in reset. Every valid and state flop has a
synchronous reset, so a single cycle of reset empties every pipeline. Wide data registers and the
macros have none, because cleared valids make their contents unused. Both clocks must run during
a reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - ``rst_core_n``
     - Every core unit, all message state, configuration (``CONFIG`` returns to ``0xF``) and
       status counters. After release the coverage banks are cleared, and the ports take nothing
       until the clear is done. A ring access that is in progress or arrives during the reset is
       answered with status 3.
     - Ring node, its node ID and frames passing on the ring. Pass-through keeps running.
   * - ``rst_ring_n``
     - Ring node and its ID (the ring must enumerate again), words inside the node, the ring side
       of the handshake. An access in progress is abandoned, and a register write that already
       reached the core stays done.
     - Core configuration, status counters and all traffic

The minimum length of either reset, alone or together, is 64 ns with both clocks running
(16 ``clk_ring`` cycles, 68 ``clk_core`` cycles). The needs of the block itself are listed below.
The longest of them is about one ``clk_ring`` period, and we keep the rest of the 64 ns as margin
for the synchronizers and as time for the host-side AXI slaves, which share ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Need
     - Time
   * - The pin is sampled low by the first synchronizer flop of its own domain
     - One period plus setup: 1 ns in the core, 4 ns in the ring
   * - The other domain samples it, so a handshake in progress is abandoned
     - 4 ns for a core reset seen by the ring, 1 ns for a ring reset seen by the core
   * - Every pipeline and handshake state is cleared
     - One cycle of the applied reset, because every valid and state flop resets synchronously
   * - The host-side AXI slaves, reset by ``rst_core_n``, drop every open burst and response
       before ``bready`` can rise again
     - Set by the slaves. 64 ns gives them 68 core cycles.
   * - Coverage clear of 64 cycles
     - Follows the release and adds to the time until the ports are ready, not to the pulse

Through the two synchronizer stages the core logic is cleared at the third ``clk_core`` edge after
the pin falls and runs again after the second edge after it rises. The coverage clear then takes 64
cycles, and ``tready`` and ``ctx_ready`` rise at the 67th edge after the pin rises. The
handshake itself tolerates any order of release, because after its own reset each side first waits
until the other side's request or acknowledge has fallen.

Scan
----

Full scan uses eight chains. Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_ring``, so no
chain crosses domains. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. Synthesis maps
every flop to SDFHx1 with SE on ``scan_en``, and placement stitches the chains by location once the
flops have their global positions. The ``clk_core`` flops are cut into seven bands of equal count,
assigned to the chains in the order of their ``scan_in`` pins, and each chain runs east through the
lower half of its band and back west through the upper half, so both ends lie at the west edge
beside the scan ports. A BUFx2 follows each ``scan_in`` pin, and the existing port buffer of each
``scan_out`` reads the last flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverting
   * - 0
     - ``clk_core``
     - 4,318
     - no
   * - 1 to 6
     - ``clk_core``
     - 4,319
     - yes
   * - 7
     - ``clk_ring``
     - 216
     - no

SDFHx1 has only a QN output, so every flop inverts the shifted bit and a chain inverts when it holds
an odd number of flops. No chain ends on the first stage of a synchronizer. ``test_mode`` replaces
each synchronized reset by its raw pin, which makes the resets controllable during test. The
``shift`` mode runs both clocks at 10 ns.

Approved cell list
==================

A script (``flow/cells/build_cell_list.py``) builds the approved list at build time from the
installed kit's LEF and Liberty. It only removes cells, so the kit's rule decks apply unchanged.
From the Liberty cells it removes:

* every cell whose drive is not a whole number (names with ``xp`` or ``x<n>p<m>``, such as
  ``INVxp67`` and ``NOR2x1p5``),
* the three-level complex gates (``A2O1A1*``, ``A2O1A1O1*``, ``O2A1O1*``) and every AOI, OAI, AO
  and OA cell with a three-input group (such as ``AOI31``, ``AO32``, ``AOI333``, ``OA331``),
  because the wording of the yield review admits both readings of three-level and we remove both,
* every SLVT flop, latch and clock gate.

Physical cells (tap, filler and decap, found by LEF class, ``FILLERxp5`` among them) carry no drive
and stay, as do the tie cells. A cell with a LEF view but no Liberty view cannot be timed and is
removed. The 14 memory macros are counted apart, by master. ``DONT_USE`` in every step is the kit's
cells less the list.

On the installed kit, ``make cells`` keeps 478 of the 887 cells, 34 of them physical, and removes
409. Of these, 276 go for a fractional drive, 76 for a three-input group, 39 as SLVT flops, latches
and clock gates, and 18 for lack of a Liberty view. Every ``A2O1A1``, ``A2O1A1O1`` and ``O2A1O1``
cell in the kit has a fractional drive and goes by the first rule already, so the second reading of
three-level is the one that removes cells here (the 76 with a three-input group).

A project check (``flow/cells/check_cells.py``) counts the instances outside the list in every
netlist from synthesis to the final ECO, which must be zero, and the SLVT share of standard-cell
instances, which must be at most 32%. Fill, tap and decap cells and the macros are left out of that
share.

Protocol models
===============

The ordering and reuse rules are the main hazard of the block, so two Murphi models check them with
rumur at the smallest size at which requests collide. ``make model`` builds both models and one
copy per design switch with that switch set to 0, which plants a known fault. It fails if a model
reports an error or leaves a cover unhit, if a fault copy does not end in an error trace, or if a
run passes its 600 s time-out. It runs outside CI.

The message model (``model/wpe_messages.m``) follows two message IDs over two planes and two queue
pairs. The receive queue engine writes a context with a fresh epoch and a predecessor link, and the
sender delivers each chunk in any order on either plane, once plus one spare duplicate per message,
and again after a drop for a missing context. Each admitted chunk writes, waits for its B response
and sends its coverage update. The completion unit keeps outstanding, epoch, full and link per ID,
finds the chunks still in flight by searching the planes' slots for the ID and epoch, and offers
one record at a time. A fence names a message and epoch, waits out the
judgement delay, and is then released or takes the one tracker entry. The model asserts that no
record leaves before every chunk of its message was written and answered, that nothing is written
after the record, that no chunk of an earlier epoch is admitted, that records of one queue pair
leave in context order, that a fence is released only after its record was accepted (or when the
message was no longer outstanding when the fence was offered), and that the system never stops with
work outstanding. An event that a state does not expect, such as an admit for a message that is not
outstanding or a context write for an outstanding ID, is an error.

The pipeline model (``model/wpe_pipeline.m``) follows the RTL register by register, one
``clk_core`` cycle per step. Each plane has the lookup answer, the admit copy and one ack tracker
slot, whose update waits for its bank grant. Each coverage bank has its cycle 2 and cycle 3
registers, the word written in the last cycle and the result register to the completion unit. The
completion unit has its outstanding, full and pending flags, the two-stage search, the candidate,
the check, the two concluded registers, the output and skid registers and the accept register. The
check compares the candidate with the same holders as the RTL: the admit copy, the busy slots and
coverage cycles 2 and 3. After every merge the model checks that the word holds exactly the bits of
the updates that have passed cycle 3. It also checks that the word of a full or finished message is
zero, that a record is taken once, only with every chunk covered and no chunk in flight, that no
update reaches cycle 3 and no chunk is admitted after its record was taken, and that a message that
is complete with nothing in flight is pending or being checked. An uncontended record must have
``cmpl_valid`` high in exactly cycle 7, counting the grant of the update that fills the word as
cycle 1.

.. list-table:: ``make model`` after the last edit of each model (rumur 2025.02.02, two threads)
   :header-rows: 1
   :widths: 40 15 10 35

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 35,779,395
     - 272 s
     - No error, all six covers hit
   * - Pipeline model
     - 3,275,982
     - 317 s
     - No error, all seven covers hit
   * - Pipeline model with retire-only updates and two IDs
     - 524,006
     - 44 s
     - No error, all seven covers hit
   * - ``EPOCH_CHECK`` = 0 (lookup ignores the epoch)
     - 105,343
     - 0.7 s
     - Old-epoch duplicate admitted into the reused ID
   * - ``HOLDER_SEARCH`` = 0, message model (completion ignores the slots)
     - 61,509
     - 0.3 s
     - Record while a duplicate is still writing
   * - ``ADMIT_SETTLE`` = 0 (completion decided while an admit is on its way)
     - 131,004
     - 0.8 s
     - Record while a duplicate is still writing
   * - ``LINK_CLEAR`` = 0 (link judged on the predecessor's ID, never cleared)
     - 15,922,064
     - 116 s
     - Deadlock after the predecessor's ID is reused on the queue pair
   * - ``FENCE_JUDGE_DELAY`` = 0 (fence judged in the cycle it is offered)
     - 17
     - 0.0 s
     - Fence released before its record was accepted
   * - ``FENCE_WATCH`` = 0 (held fence judged again on entry)
     - 3,380,568
     - 24 s
     - Fence waits on a later message that reused its ID and epoch
   * - ``FORWARD_OLDER`` = 0 (cycle 3 forwards from the younger update)
     - 7,014
     - 0.3 s
     - Coverage bit lost
   * - ``FULL_STAYS_ZERO`` = 0 (a full word takes a late duplicate's bit)
     - 72,186
     - 3 s
     - Word of a full message not zero
   * - ``FULL_WRITES_ZERO`` = 0 (a full word is written back as it is)
     - 15,360
     - 0.7 s
     - Word of a full message not zero
   * - ``HOLDER_SEARCH`` = 0, pipeline model (the check ignores the holders)
     - 58,135
     - 2 s
     - Record taken while a chunk of its message is in flight
   * - ``ADMIT_HOLDER`` = 0 (the admit copy is not a holder)
     - 58,059
     - 2 s
     - Record taken while a duplicate admitted in the cycle before the full flag rose is on its way
   * - ``TAKE_CLEARS_PENDING`` = 0 (a coverage result wins over the take)
     - 396,139
     - 27 s
     - Second record for one message

The runs were made on two threads while other jobs loaded the machine (load average about 10),
and the pipeline model took a little over five minutes there. ``make model`` uses four threads.
A fault copy stops at its first error, and its state count varies from run to run. The design
runs give the same counts every time. Every counterexample is a bench scenario, and those of
``ADMIT_HOLDER`` and ``TAKE_CLEARS_PENDING`` are in the ``record`` run.

Rules the models settled
------------------------

These rules were open in the plan, and the RTL must keep them.

* The completion decision counts every admit whose lookup read ``msg_full`` as clear. The lookup
  reads the registered full flag and its admit reaches the completion unit a cycle later, so a
  duplicate can be admitted in the cycles around the update that fills the bitmap. The RTL checks a
  candidate at least two cycles after its full flag rose and keeps a registered copy of the last
  admit for the cycle before the plane opens the slot, so such a duplicate is always seen in
  flight.
* An admit never reaches the completion unit before its message's context write. A chunk looked up
  between the context handshake and the arrival of the write at the completion unit is dropped as
  having no context, which is why the interface asks for the context one cycle ahead of the first
  beat.
* The predecessor link is a flag per message, set at the context write only if the predecessor is
  outstanding at that moment and cleared by the accept of the predecessor's record. Checking the
  predecessor's ID against the outstanding bits instead deadlocks once that ID is reused on the same
  queue pair.
* A fence request is judged once, when its delay has passed. The result is kept while it waits at
  ``fence_req_ready``, and an accept of its message and epoch at any time after the offer resolves
  it. Judging again on entry would let an ID that has come back to the same epoch hold the fence.
* In cycle 3 the full flag is read from the register that the two updates ahead set at the same edge
  as their writes, so a message that became full just ahead needs no further forwarding.
* The completion check compares the candidate with the admit copy, the busy ack tracker slots and
  coverage cycles 2 and 3, by ID and epoch. A chunk is never outside all of them between its
  admission and its coverage write, because a slot stays busy until its update is granted. The
  admit itself is not compared. The check comes at least one cycle after the full flag rose, so
  an admit that read the flag as clear is in the admit copy or a slot by then. With the admit copy
  left out (``ADMIT_HOLDER`` = 0) a record is taken while a duplicate looked up in the cycle before
  the flag rose is still on its way.
* A take clears the message's pending flag even when a coverage result of the same message marks
  it in that cycle. That result can only come from a duplicate that left cycle 3 just before the
  check. With the result winning (``TAKE_CLEARS_PENDING`` = 0) the search finds the message again
  while its record waits at ``cmpl_ready``, and a second record is taken.
* Cycle 3 takes the word written one cycle earlier over the word written two cycles earlier, and
  either over the read data, with the full flag from the same source. The nearer word already
  holds the bits of the farther one.
* The record reaches ``cmpl_valid`` in cycle 7 only if the output register is free or accepted in
  the check cycle. The first run of the model, with the bound excused only for a full skid
  register, failed on a record that found the output register holding an unaccepted record and
  went to the skid register. The model now excuses the bound for that case too, as it does for a
  busy candidate register, a context or immediate write in the candidate cycle, a full result of a
  lower bank in cycle 4 and a chunk still held at the check.

What the models leave out
-------------------------

Each model was cut down until it finished within five minutes on four threads. The message model has
messages of exactly two chunks, one burst per chunk, one ack slot per plane, one fence entry and a
context pipe that holds one write. It leaves out error responses and the error flag, beat-count
errors, immediates and the network as a queue of its own (a copy
goes straight into a plane). With one burst per chunk it does not exercise the ack tracker's rule of
comparing counts only after the last burst. It assumes the sender's duty that an ID never returns to
an epoch while a copy of that epoch can still arrive, and that a fence's judgement delay is shorter
than two lifetimes of its message. Deadlock is checked as a state with no enabled rule, which is
meaningful because the sender's copies are bounded. Larger sizes (a network slot, error responses,
two bursts per chunk and a context pipe of two writes) had explored 121 million states in 600 s
without finishing.

The pipeline model has two banks instead of four, three IDs (IDs 0 and 2 share bank 0), two planes
with one ack slot each, and messages of exactly two chunks. Messages of one chunk made the model
run past five minutes on two threads. Its arbiter grants the lowest plane first, where the RTL
rotates, and the checks do not depend on the order. A context write reaches the completion unit in
the cycle of its SRAM write, two cycles early, which only gives the sender more freedom, and an
immediate write may take the completion SRAM in any cycle in which a final chunk is admitted.
Retire-only updates are checked in a second run (``wpe_pipeline_retire``, made from the same
model by ``make model``) with two IDs on separate banks, to keep it short. They have not been run
with three IDs on the model as it now stands. The model leaves out epochs (the message model shows that no update of an old
epoch reaches coverage, and this model checks that no update of an ID is in flight when the ID is
written again), the predecessor wait and its release, the error and immediate flags of the
record, and the clear after reset, since it starts from cleared banks. The burst and B response
counts of a slot are reduced to one free choice per cycle of when the slot's update is ready.

Verification
============

The top-level testbench (``tb/wpe_tb.sv``) is self-checking and was written from this specification
and the interface document by someone other than the RTL's authors. It drives every port with
random backpressure, keeps a scoreboard of host memory, records, releases and counters, and selects
one run with ``+test=NAME``. ``make bench`` builds it with Verilator and runs the twelve runs that
``design.json`` lists, each with a fixed seed, and a run passes only if its log ends in
``BENCH PASS``. The reference model (``model/wpe_model.py``) writes
the case files, and the bench fails first if a case file is stale.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Four planes saturated with 64 KB messages (4 KB chunks) at random 32-byte aligned bases, B
       after 64 cycles. After 3,000 cycles it counts the beats accepted in 10,000 cycles and prints
       ``FIGURE beats_per_kcycle N``, against the goal of 4000.
   * - ``offered``
     - 0.737 beats per plane per cycle with messages of 512 bytes to 64 KB. ``tready`` must stay
       high on every plane in every cycle of a 10,000-cycle window. Prints
       ``FIGURE offered_beats_per_kcycle N``.
   * - ``short``
     - Messages of 128, 256 and 512 bytes on four planes with B after 64 cycles, each checked
       against 90% of the rate that the interface document gives. Prints
       ``FIGURE short_<bytes>_beats_per_kcycle N``.
   * - ``coverage``
     - Four updates in one cycle on four banks and on one bank, updates of one message back to back,
       every other cycle and further apart, and reuse of an ID with fewer chunks. Prints
       ``FIGURE b_to_record_cycles N`` for an uncontended record.
   * - ``fence``
     - Every entry in use, a request held while the tracker is full across two reuses of its ID, a
       second request on a tracked queue pair, a reused ID fenced with each epoch, a fence on a
       message never written and a fence in the cycle after its context write
   * - ``race``
     - A predecessor link or a fence handshaken a few cycles before, in and after the cycle of the
       record accept, then the same races at random
   * - ``backpressure``
     - Random traffic with backpressure on every port
   * - ``random``
     - Drops of every cause, beat-count errors and error responses, each checked against its
       counter
   * - ``reset``
     - Both resets at the minimum length from a random start state, then each reset alone and both
       together, idle and in mid-traffic, with an access in the first cycle after each reset
   * - ``ring_reset``
     - Resets in each ring cycle of a register write that crosses into the core, then lone headers
       of every kind (requests for this node and the next, ENUMERATE, answers, unused commands)
       behind a waiting answer, at five phases of ``clk_ring`` against ``clk_core``, lone requests
       with this node's ID on an idle node, and a lone ENUMERATE on a node without an ID
   * - ``record``
     - An error response in the cycles around the completion check, with ``cmpl_ready`` high, low,
       low behind one or two waiting records and at random, on three arrangements of planes and
       masters, and a duplicate of the final chunk with a context word for its ID in each cycle
       around the full flag
   * - ``cases``
     - Case files in ``tests/cases`` written by the reference model (drops, duplicates, ID reuse,
       beat counts, error responses and queue-pair order), checked against the model's results

A short four-state simulation in Icarus (``make xcheck``) holds both resets for their minimum
length and then checks for 200 cycles that no valid, ready or scan output is unknown; ``make
xcheck-selftest`` shows it failing when the core reset is left out. The scan shift simulation
(``make scan-sim``) reads a gate netlist, traces every chain backward from its ``scan_out`` pin
(through hold buffers and inverters), and checks that each scan flop is on exactly one chain, that
chains 0 to 6 are clocked from ``clk_core`` and chain 7 from ``clk_ring``, and that no chain ends on
a synchronizer's first stage. With ``scan_en`` and ``test_mode`` high it then shifts a pseudo-random
pattern through all eight chains in Verilator, with the kit's cells modelled from their Liberty, and
compares every bit that leaves a chain with the bit that entered, inverted where the chain inverts.
``make scan-sim-fail`` swaps two SI pins and must see wrong bits.

Size
====

``FENCE_ENTRIES`` is the sizing parameter, planned at 64 and allowed from 32 to 128. The first
synthesis counts cells per unit, and the parameter is then set to come nearest 50,000 cells. The
first estimate was about 23,000 flops and 50,000 cells in all.

The first synthesis of the full design gave 166,145 cells at 64 entries, and the back units were
then reworked (see the run record on synthesis size in runs/). Trial runs with 32, 64 and 128
entries (``make synth-fence-32`` and the like) gave 121,967, 127,489 and 138,379 cells, so a fence
entry costs about 57 flops and 172 cells, and every allowed size leaves the block far above 50,000
cells. ``FENCE_ENTRIES`` is therefore 32, the nearest, and the block tracks 32 fenced queue pairs
at once. The counts below are taken with the hierarchy kept, before scan replacement and port
buffers (``build/synth/cells_per_unit.txt``). The block is above the ceiling of 100,000 cells in the
limits, within the size check's margin of 1.5 times.

.. list-table:: Cells per unit (synth-3, commit de958d8, ``FENCE_ENTRIES`` = 32; area includes the macros)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area um2
   * - Plane ingress (four)
     - 59,118
     - 14,352
     - 20,366
   * - Context
     - 3,594
     - 553
     - 1,803
   * - Crossbar
     - 5,934
     - 9
     - 554
   * - Write masters (four)
     - 14,252
     - 4,396
     - 2,089
   * - Ack trackers (four)
     - 7,464
     - 1,352
     - 982
   * - Coverage
     - 6,865
     - 1,064
     - 1,760
   * - Completion
     - 20,013
     - 4,511
     - 3,502
   * - Fence tracker (32 entries)
     - 7,098
     - 1,983
     - 1,114
   * - Ring, crossing and registers
     - 5,874
     - 1,074
     - 737
   * - Pass-through
     - 2,304
     - 1,152
     - 386
   * - Reset synchronizers
     - 28
     - 8
     - 4
   * - Total
     - 132,544
     - 30,454
     - 33,299
