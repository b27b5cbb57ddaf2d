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
     - Outstanding, full, epoch and in-flight state of every message, queue-pair links, stored
       final immediates, the completion record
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
completion unit fixed at ``CTX_WRITE_LATENCY`` (4 cycles). A record that has to wait reads its
queue pair and length back next, and the four planes share the remaining SRAM cycles by round
robin. A lookup checks the descriptor against the context and the completion unit's per-message
state and either admits the chunk or drops it with one of seven causes. The causes and their
counters are listed in the interface document.

A plane has one lookup at a time and asks only while one of its ack slots is free, because an
admitted chunk takes its slot with the answer. The answer comes two cycles after the grant, and
the earliest grant is three cycles after the first beat passed the port, so a chunk is looked up
about five cycles after its first beat at best. A dropped chunk is never written to the host. Its
beats may already be in staging, and they are freed one per cycle, during which the plane asks for
no lookup.

The beat count of a chunk can only be checked at ``tlast``, because staging cuts through. Extra
beats are discarded and never written. A short chunk keeps the beats that came. In both cases the
chunk sets no coverage bit, but it still retires from the message's in-flight count.

Placement crossbar
------------------

Time is cut into common frames of eight cycles. In frame f, plane p is connected to master
(p + f) mod 4, so every master sees exactly one plane in every frame and no arbitration is needed.
For example, in frame 6 plane 1 is connected to master 3 and plane 2 to master 0. During its frame
a plane sends up to eight beats that are in staging and whose granule maps to the connected master,
as one or more bursts. The plane picks them one frame ahead, from its oldest chunks first. When a
master has no room for one more beat (``awready`` or ``wready`` held low), the frame count and the
sends of every plane stop together in the next cycle, and a skid entry at each master channel
absorbs the beat already on its way.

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
     - Completion SRAM read for a stored final immediate
   * - 5
     - Record formed
   * - 6
     - ``cmpl_valid`` rises

A word that becomes full is written back as zero, and zero is also what is forwarded, so the next
message on the ID starts clean. If the message is already full (also through an update just ahead
in the pipeline), the word stays zero and the update only retires from the in-flight count. An
update whose epoch no longer matches its message is discarded. After every core reset the coverage
unit writes zero to all 64 words of the four banks, because the register files start with random
contents.

A message is complete when its bitmap equals the mask of its chunk count and none of its admitted
chunks is still in flight. A late duplicate that was admitted is therefore written before the
record leaves, and never after. Once a message is full, the lookup drops further chunks of it. The
update carries the queue pair, length and chunk count from the plane's lookup, so completion reads
no context.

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
wrapper, and the kit's behavioural models are replaced by our own with the LEF's pin names. Read data
is registered in the macro and appears the cycle after the read. Our models start with random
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
the coverage update is sent. For a chunk of n beats that is about n cycles of sending, up to 32
cycles of rotation wait, the B latency L and a fixed overhead D of lookup, crossbar, master and
tracker registers (about ten cycles). A plane at full rate starts a 4 KB chunk every 128 cycles,
so eight slots keep it at full rate while

  128 + 32 + L + D <= 8 x 128 = 1024 cycles,

that is for B latencies up to about 850 cycles.

Short messages
--------------

A short chunk holds its slot for almost as long as a 4 KB chunk, because the B latency dominates,
so the slots rather than the crossbar limit the rate of short messages. The rate is derived in the
datca-wpe interface document (section Rate for short messages). Lookups never set the limit. A plane
can look up one chunk every three cycles and the block one per cycle, while eight slots at a
64-cycle B latency let a plane start at most one chunk every nine cycles.

Coverage and completion timing
------------------------------

Coverage work is one update per chunk, so even four planes on one bank need only four bank cycles
per four chunks, and chunks of four beats or more never wait at the banks in steady state. The path
from the grant of a message's last update to ``cmpl_valid`` is six cycles without contention. It
grows by one cycle for every older update granted first on the same bank. A record that cannot
leave at once, because the output register is busy, its predecessor is still outstanding or an
immediate is being written to the completion SRAM in its cycle 4, is found again by a pipelined
search over the 256 messages and reads its queue pair and length back from the context SRAM. That
path takes about ten cycles once the record is free to leave.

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
At 50% utilization the core area is twice the cell and macro area, and with height 1.3 times width

  W = sqrt((A_cells + 15,492 um2) / (0.5 x 1.3)).

The first estimate of 11,500 um2 of standard cells gives 27,000 um2, W = 204 um and H = 265 um. The
outline is fixed at RTL freeze from the synthesized area (see Size). The columns of the floorplan
need 16 + 33.25 + 25 + 33.25 = 107.5 um for the strip and plane band and 35 um for the centre
column, so the east region gets the rest, about 60 um at the first estimate. A smaller cell area
narrows the outline, and the east region loses all of it (about 4 um per 1,000 um2 of cells), so
its width is the first figure to check when the outline is fixed.

West strip
----------

Each plane registers 325 input bits at its port (256 data, 67 user, last and valid) and keeps a skid
copy, so its port holds about 650 scan flops. At 0.36 um2 for SDFHx1 plus muxes and buffers that is
about 300 um2. A strip of 16 um beside a 46.8 um plane tile gives 749 um2, so the port logic fills
about 40% and leaves room for taps, clock buffers and clock gates. A strip of 8 um (374 um2) would
have been 80% full before any of those. The context port, the ring and the test ports take the
height north and south of the plane band.

Pass-through corridor
---------------------

The pass-through runs straight north to south on M7 in a corridor about 60 um wide over the centre
column and the east staging SRAMs. At the 0.064 um M7 pitch the corridor has 937 tracks, of which
the 576 wires take 61%. The rest is kept for the stacked vias from M6 to M8 (there are no M7 straps)
and for the few vertical M7 nets of the centre column. The macros obstruct only M1 to M4, so the
corridor may cross them.

Stage 1 sits under the north pins and stage 2 over the south pins, so the path between them
crosses the full height in one cycle. A 267 um M7 wire is about 37 fF. From the kit's SS Liberty an
SDFHx1 would give about 530 ps of slew into that load, far over the 320 ps limit, while an SDFHx4
gives about 145 ps before wire resistance. Stage 1 therefore uses a strong flop, or a repeater at
mid-height outside the macros.

Floorplan
=========

The outline is a rectangle with height 1.3 times its width. Data flows west to east.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West strip, about 16 um
     - Port registers of the four planes, context port, ring, clocks, resets and test ports
   * - Plane band, to x of about 108 um
     - Four plane tiles stacked north to south. Each tile has a staging SRAM mirrored to face east,
       a logic channel of about 25 um and a staging SRAM facing west.
   * - Centre column, about 35 um
     - Plane egress registers and burst formation, context SRAM and lookup at mid-height
   * - East region
     - Crossbar muxes beside four write master tiles stacked on the east edge, ack trackers, the
       four coverage register files, the completion SRAM and its logic near ``cmpl_``, the fence
       tracker near ``fence_``
   * - North and south bands
     - Pass-through stage 1 under the north pins, stage 2 over the south pins

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - Four planes (326 each), ``ctx_`` (130), ``ring_`` (66), clocks, resets and scan (22)
     - 1,522
   * - East
     - Four write masters (384 each), ``cmpl_`` (130), ``fence_`` (101)
     - 1,767
   * - North
     - ``pt_in``
     - 576
   * - South
     - ``pt_out``
     - 576

North and south pass-through pins sit at the same x in the neighbour's bit order. Macros are placed
R0 or MY only, because R90 would turn their M4 pins off the track grid. The crossbar crosses the
corridor on M4 and M6.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps
for power alone, joined to M6 by stacked vias so that M7 stays free for signals. M5 straps cross
every macro to reach its M4 supply pins. The M9 straps are the block's supply pins and the parent
grid feeds them.

Clocks, resets and test
=======================

Clocks
------

``clk_core`` clocks everything except the ring node, which runs on ``clk_ring``. The two are
asynchronous, and the only crossings are the register handshake and the reset synchronizers, all
through two-flop synchronizers (``wpe_sync``). The handshake's request, acknowledge and the fields
they qualify, and the two reset inputs, are bounded by a maximum delay of one core period and have
no hold check. The fields stay still while their request or acknowledge is high, and the far side
samples them only two synchronizer cycles later. Clock gates (ICGx1 or ICGx2 in LVT or RVT, SE tied to
``scan_en``) sit on the wide data registers: plane skid and staging data, crossbar data and write
master W data. The pass-through has no gate.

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
chain crosses domains. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread, and synthesis
stitches the chains. ``test_mode`` replaces each synchronized reset by its raw pin, which makes
the resets controllable during test. The ``shift`` mode runs both clocks at 10 ns.

Approved cell list
==================

A script (``flow/cells/build_cell_list.py``) builds the approved list at build time from the
installed kit's LEF and Liberty. It only removes cells, so the kit's rule decks apply unchanged.
From the Liberty cells it removes:

* every cell whose drive is not a whole number (names with ``xp`` or ``x<n>p<m>``, such as
  ``INVxp67`` and ``NOR2x1p5``),
* the three-level complex gates (``A2O1A1*``, ``A2O1A1O1*``, ``O2A1O1*``) and every AOI, OAI, AO
  and OA cell with a three-input group (such as ``AOI31``, ``AO32``, ``AOI333``, ``OA331``), because the
  wording of the yield review admits both readings of three-level and we remove both,
* every SLVT flop, latch and clock gate.

Physical cells (tap, filler and decap, found by LEF class, ``FILLERxp5`` among them) carry no drive
and stay, as do the tie cells. A cell with a LEF view but no Liberty view cannot be timed and is
removed. The 14 memory macros are counted apart, by master. ``DONT_USE`` in every step is the kit's
cells less the list.

Run on the installed kit, the script keeps 478 of the 887 cells, 34 of them physical, and removes
409. Of these, 276 go for a fractional drive, 76 for a three-input group, 39 as SLVT flops, latches
and clock gates, and 18 for lack of a Liberty view. Every ``A2O1A1``, ``A2O1A1O1`` and ``O2A1O1`` cell
in the kit has a fractional drive and goes by the first rule already, so the second reading of
three-level is the one that removes cells here (the 76 with a three-input group).

A project check (``flow/cells/check_cells.py``) counts the instances outside the list in every
netlist from synthesis to the final ECO, which must be zero, and the SLVT share of standard-cell
instances, which must be at most 32%. Fill, tap and decap cells and the macros are left out of that
share.

Protocol models
===============

The ordering and reuse rules of the message protocol are the main risk of the block, so they are
checked with Murphi models (rumur) at the smallest size at which requests collide. The message model
(``model/wpe_messages.m``) has two message IDs, two planes, one chunk copy on the network at a time,
one burst per chunk, messages of one or two chunks, two queue pairs and one fence. It holds the
context SRAM, the context write pipeline, the completion state of each ID with its bitmap and
in-flight count, the record port and the fence request, entry and release. A message that a state
does not expect is an error, for example a context write for an outstanding ID, a write after the
record, a record before every chunk was answered, a record that overtakes its predecessor, or a
fence released before its record was accepted.

Each fix from the design review has a switch in the model (epoch check, in-flight rule, admit
settling, link clear, fence judgement delay and fence watch). With every switch on the model must
pass, and turning one off must give a counterexample.

Verification
============

The top-level testbench (``tb/wpe_tb.sv``) is self-checking and was written from this specification
and the interface document by someone other than the RTL's authors. It drives every port with
random backpressure, keeps a scoreboard of host memory, records, releases and counters, and selects
one run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Four planes saturated with 4 KB chunks at random 32-byte aligned bases, B after 64 cycles.
       Prints ``FIGURE beats_per_kcycle N`` in steady state, against the goal of 4000.
   * - ``offered``
     - 0.737 beats per plane per cycle with mixed chunk sizes. ``tready`` must never fall.
   * - ``short``
     - Short messages on four planes, against 90% of the rate formula at the worst frame wait
   * - ``coverage``
     - Four updates in one cycle on four banks and on one bank, updates of one message back to back,
       every other cycle and further apart, and reuse of an ID with fewer chunks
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
     - Resets in each ring cycle of a register write that crosses into the core
   * - ``cases``
     - Case files in ``tests/cases`` written by the reference model (drops, duplicates, ID reuse,
       beat counts, error responses and queue-pair order), checked against the model's results

Size
====

``FENCE_ENTRIES`` is the sizing parameter, planned at 64 and allowed from 32 to 128. The first
synthesis counts cells per unit, and the parameter is then set to come nearest 50,000 cells. The
first estimate was about 23,000 flops and 50,000 cells in all.

The table is filled from the first synthesis of the full design (``make synth``, which writes the
counts per unit to ``build/synth/cells_per_unit.txt``) and names that run. Trial runs with 32 and
128 entries (``make synth-fence-32`` and ``synth-fence-128``) give the cost of one fence entry. Until
the first synthesis has run, the table holds no figures.

.. list-table:: Cells per unit (first synthesis, not yet run)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area um2
   * - Plane ingress (four)
     - pending
     - pending
     - pending
   * - Context
     - pending
     - pending
     - pending
   * - Crossbar and write masters
     - pending
     - pending
     - pending
   * - Ack trackers
     - pending
     - pending
     - pending
   * - Coverage
     - pending
     - pending
     - pending
   * - Completion
     - pending
     - pending
     - pending
   * - Fence tracker
     - pending
     - pending
     - pending
   * - Ring and registers
     - pending
     - pending
     - pending
   * - Pass-through
     - pending
     - pending
     - pending
   * - Total
     - pending
     - pending
     - pending
