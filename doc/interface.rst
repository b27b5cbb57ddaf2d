===================
datca-wpe interface
===================

``wpe`` takes RDMA write chunks from four network planes on the west edge and writes them to host
memory through four AXI4 write masters on the east edge. The receive queue engine describes every
message over the context port before its chunks arrive. The block answers with one completion
record per message on ``cmpl_`` and releases fenced operations to the request scheduler on
``fence_``. Registers are reached over a 32-bit register ring on ``clk_ring``. A neighbour's
576-bit bus passes through the block from north to south.

Every port except the ring and the pass-through is on ``clk_core`` (943 ps). Every input is
registered inside the block, and every output comes from a flop. Bit 0 is the least significant bit
of every field.

Handshakes
==========

All valid and ready pairs follow the AXI rules. A transfer happens on a rising clock edge at which
valid and ready are both high. Once valid is asserted, it and its data must stay unchanged until
the transfer (a core reset aside), and valid must never wait for ready. The block holds to the same
rules on its outputs. Ready may rise and fall at any time and may wait for valid. The block's ready
outputs come from flops. While the logic behind a port is in reset, the port accepts nothing and
its valid outputs are low (see Resets).

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 943 ps
   * - ``clk_ring``
     - in
     - 1
     - Ring clock, 4.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``rst_ring_n``
     - in
     - 1
     - Ring reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the SE input of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Replaces each synchronized reset by its raw pin
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 are on ``clk_core``, chain 7 on ``clk_ring``.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` must be low. In the ``shift`` mode both clocks run
at 10 ns, ``test_mode`` is high and ``scan_en`` is high while shifting.

Plane ports
===========

Each plane p (0 to 3) is an AXI4-Stream slave. One packet carries exactly one chunk.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``plP_tvalid``
     - in
     - 1
     - Beat valid
   * - ``plP_tready``
     - out
     - 1
     - Beat accepted
   * - ``plP_tdata``
     - in
     - 256
     - One 32-byte word of host data, byte 0 in bits 7:0
   * - ``plP_tlast``
     - in
     - 1
     - Last beat of the chunk
   * - ``plP_tuser``
     - in
     - 67
     - Chunk descriptor, sampled with the first beat of the packet and ignored on the others

.. list-table:: tuser fields
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Message ID
   * - 13:8
     - Chunk index
   * - 31:14
     - Byte offset of the chunk in the message (a multiple of 32, equal to chunk index x 4096)
   * - 32
     - Last, set on the final chunk of the message only
   * - 33
     - Immediate flag, allowed on the final chunk only
   * - 65:34
     - Immediate
   * - 66
     - Epoch of the message

A chunk is 4096 bytes, except the final chunk of a message, which holds the rest of the length.
A chunk of L bytes has ceil(L / 32) beats. In the last beat of a message the bytes beyond the length
are ignored. Chunks of one message may arrive in any order and on any plane, and a chunk may
arrive more than once.

A plane whose bit in ``CONFIG`` is clear holds ``tready`` low, also in the middle of a packet, and
carries on where it stopped once the bit is set again. After a core reset the next beat on every
plane is taken as the first beat of a packet, so a plane MAC must not continue a packet across a
core reset.

Context port
============

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``ctx_valid``
     - in
     - 1
     - Context word valid
   * - ``ctx_ready``
     - out
     - 1
     - Context word accepted
   * - ``ctx_data``
     - in
     - 128
     - Context word

.. list-table:: ctx_data fields
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Message ID
   * - 8
     - Epoch
   * - 72:9
     - Host base address (64 bits, bits 4:0 zero)
   * - 91:73
     - Length in bytes, 1 to 262,144
   * - 98:92
     - Chunk count, 1 to 64, equal to ceil(length / 4096)
   * - 118:99
     - Queue pair
   * - 126:119
     - Predecessor message ID
   * - 127
     - Predecessor valid

The receive queue engine owns the queue-pair state and the message IDs, and so it has these duties:

* It writes the context of a message before any chunk of the message can reach a plane port. The
  context word must be accepted on ``ctx_`` at least one cycle before the first beat of any chunk
  of the message is accepted on a plane. A chunk looked up before its context is dropped.
* It toggles the epoch every time it reuses an ID.
* It supplies the predecessor, which is the ID of the previous message on the same queue pair that
  is still outstanding, with the valid bit clear if there is none. The block does not search for
  it.
* It reuses an ID only after the ID's record has been accepted on ``cmpl_``, and it brings back
  the same epoch of an ID only after the rest given under Message IDs and epochs.

``ctx_ready`` is high whenever the core is out of reset and the coverage clear is done, so the
context port never holds off a word. A context word for an ID is taken as new if it is accepted on
``ctx_`` in the cycle after the ID's record was accepted or later. A context word whose ID is still
outstanding, or whose ID has another taken context word less than ``CTX_WRITE_LATENCY`` (4) cycles
ahead of it, is accepted at the port, ignored and counted in ``CTX_REJECTS``. So is a malformed
word, with a length of 0 or above 262,144, a chunk count that does not equal ceil(length / 4096), or
a base with bits 4:0 set.

Write masters
=============

Each write master m (0 to 3) is an AXI4 write master with the AW, W and B channels. Host addresses
are interleaved over the masters in 256-byte granules, so master m writes only addresses whose bits
[9:8] equal m.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``wmM_awvalid``
     - out
     - 1
     - Address valid
   * - ``wmM_awready``
     - in
     - 1
     - Address accepted
   * - ``wmM_awaddr``
     - out
     - 64
     - Burst start address, 32-byte aligned
   * - ``wmM_awlen``
     - out
     - 8
     - Beats minus one, 0 to 7
   * - ``wmM_awsize``
     - out
     - 3
     - Always 5 (32 bytes)
   * - ``wmM_awburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``wmM_awid``
     - out
     - 5
     - {plane[1:0], slot[2:0]}
   * - ``wmM_wvalid``
     - out
     - 1
     - Write data valid
   * - ``wmM_wready``
     - in
     - 1
     - Write data accepted
   * - ``wmM_wdata``
     - out
     - 256
     - Write data
   * - ``wmM_wstrb``
     - out
     - 32
     - Byte strobes
   * - ``wmM_wlast``
     - out
     - 1
     - Last beat of the burst
   * - ``wmM_bvalid``
     - in
     - 1
     - Response valid
   * - ``wmM_bready``
     - out
     - 1
     - Response accepted, high whenever the core is out of reset
   * - ``wmM_bid``
     - in
     - 5
     - Response ID, the ``awid`` of the burst
   * - ``wmM_bresp``
     - in
     - 2
     - Response, anything other than OKAY (0) is an error

A burst never crosses a 256-byte granule, so it never crosses a 4 KB boundary either. Every write
lies inside [base, base + length) of its message. Strobes are all ones except in the last beat of a
message, where they cover the bytes up to the length. W beats of the bursts on one master follow
the order of their AW transfers. They are not held back until their AW is accepted, so a slave may
see write data before its address, as AXI4 allows.

The host-side slaves must answer every burst with exactly one B response carrying its ``awid``, in
any order. They are reset with ``rst_core_n`` and must discard every open burst and every response
that is not yet delivered, within the minimum core reset length. A response that arrives after a
core reset for a burst sent before it would be credited to a new chunk.

Completion records
==================

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``cmpl_valid``
     - out
     - 1
     - Record valid
   * - ``cmpl_ready``
     - in
     - 1
     - Record accepted
   * - ``cmpl_data``
     - out
     - 128
     - Completion record

.. list-table:: cmpl_data fields
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Message ID
   * - 8
     - Epoch
   * - 28:9
     - Queue pair
   * - 47:29
     - Length
   * - 79:48
     - Immediate, zero when the flag is clear
   * - 80
     - Immediate flag
   * - 81
     - Error, set when any burst written for the message had an error response, also a burst of
       a duplicate or of a chunk with a beat-count error
   * - 127:82
     - Zero

A message is complete when every chunk has set its coverage bit and no admitted chunk of it is still
in flight, so every write of the message has been answered before its record is sent. Exactly one
record is sent per context that was taken. There is no timeout, so a message whose chunks never all
arrive stays outstanding until a core reset. A record waits until its predecessor's record has been
accepted, so records of one queue pair leave in the order of their contexts when the receive queue
engine names the predecessors as required. Records of different queue pairs leave in any order.
The ID is free for a new context once its record has been accepted.

Counting the cycle in which the coverage update of the message's last chunk is granted as cycle 1,
``cmpl_valid`` is high in cycle 7, six cycles later, when nothing contends and the output register
is free or its record is accepted in the cycle before. A record that has to wait for its
predecessor is found again by a search over the pending messages and leaves about 7 cycles after the
predecessor's accept. The search finds one record at a time, so when many records are pending they
leave about one every five to six cycles. For example, waiting records of 8, 32 and 100 queue pairs
that were released together took up to 27, 140 and 582 cycles to leave.

Fence ports
===========

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``fence_req_valid``
     - in
     - 1
     - Fence request valid
   * - ``fence_req_ready``
     - out
     - 1
     - Fence request accepted
   * - ``fence_req_data``
     - in
     - 53
     - Fence request
   * - ``fence_rel_valid``
     - out
     - 1
     - Release valid
   * - ``fence_rel_ready``
     - in
     - 1
     - Release accepted
   * - ``fence_rel_data``
     - out
     - 44
     - Release

.. list-table:: Fence request and release fields
   :header-rows: 1

   * - Bits
     - ``fence_req_data``
     - ``fence_rel_data``
   * - 23:0
     - Operation tag
     - Operation tag
   * - 43:24
     - Queue pair
     - Queue pair
   * - 51:44
     - Message ID waited for
     -
   * - 52
     - Epoch of that message
     -

A fence holds one operation of one queue pair until the named message and epoch has completed. The
tracker has ``FENCE_ENTRIES`` (32) entries, one per fenced queue pair. The request scheduler holds a
queue pair's later work behind its fence, so a queue pair has at most one fence outstanding.

A request is judged ``FENCE_JUDGE_DELAY`` (4) cycles after the cycle in which it is first offered,
against the message state of that cycle. Every record accept from the first offered cycle on counts,
also while the request waits at ``fence_req_ready``. The fence is released once the named record has
been accepted, or at once if the named message and epoch are not outstanding. A fence may be offered
only in a cycle after the one in which its message's context write was accepted on ``ctx_``.

``fence_req_ready`` is high for one cycle per request, at the earliest ``FENCE_JUDGE_DELAY`` + 3
cycles after the request is first offered. A request also waits while the tracker is full, and while
its queue pair has a fence whose release has not yet been accepted on ``fence_rel_``. An entry is
freed when its release moves into the two release output registers, and the queue-pair check also
covers those registers, so with ``fence_rel_ready`` low the block holds up to ``FENCE_ENTRIES`` + 2
fences. Releases leave one per cycle, and the order of releases that become due together is free.

Pass-through
============

``pt_in[575:0]`` enters on the north edge and leaves as ``pt_out[575:0]`` on the south edge, two
``clk_core`` cycles later, in the neighbour's own bit order and with pins at the same x. The two
stages have no reset and no logic, and they keep running during a core reset.

Register ring
=============

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_in_valid``
     - in
     - 1
     - Word valid
   * - ``ring_in_data``
     - in
     - 32
     - Word
   * - ``ring_out_valid``
     - out
     - 1
     - Word valid
   * - ``ring_out_data``
     - out
     - 32
     - Word, driven from a flop, don't care while ``ring_out_valid`` is low

Frames
------

The ring is a daisy chain of 32-bit words on ``clk_ring`` without backpressure. Every frame is two
words on two consecutive cycles with valid high, a header and then a data word. A valid word that
follows a header in the next cycle is that header's data word, and any other valid word is a header.
Idle cycles may separate frames, and frames may also follow each other back to back. A header that
is not followed by a valid word in the next cycle is malformed, and the node passes it on unchanged
and acts on nothing.

Every word that the node does not consume passes three registers. A word sampled at ``ring_in`` at
edge n is driven on ``ring_out`` from edge n + 2, so the next node samples it at edge n + 3. The
node never drops or reorders a passing word, and ENUMERATE keeps the same latency.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Command
   * - 27:24
     - Status, in answers only. Requests must send 0, and the node ignores it in requests.
   * - 23:16
     - Node ID. In ENUMERATE, the next ID to hand out.
   * - 15:0
     - Register byte address in requests, echoed in answers

The data word holds the write data of a WRITE and the register value of an answer. It is unused and
passed unchanged in ENUMERATE and READ. A WRITE uses only the writable bits of the register, so
``CONFIG`` takes bits 3:0 and ignores the rest.

.. list-table:: Commands
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Action
   * - 0x1
     - ENUMERATE
     - A node without an ID takes the header's ID and passes the frame on with ID + 1 (mod 256). A
       node with an ID passes it unchanged. Frame position and latency do not change.
   * - 0x2
     - READ
     - Consumed by the node whose ID matches (both words leave the ring as idle slots). The register
       is read and an answer is inserted later.
   * - 0x3
     - WRITE
     - Consumed by the node whose ID matches. The register is written and an answer is inserted
       later.
   * - 0xA
     - READ answer
     - Passed on unchanged to the ring controller
   * - 0xB
     - WRITE answer
     - Passed on unchanged
   * - other
     - none
     - Passed on unchanged

The node has no ID after a ring reset. Words that reach ``ring_in`` during a ring reset, or at the
first two ``clk_ring`` edges after ``rst_ring_n`` rises, are lost. The node consumes a READ or WRITE
only once it has an ID, only when the header's ID equals its own, and only when it is idle (no
access in progress and no answer waiting). Otherwise the request passes on unchanged, so a request
that comes back to the controller was not served, because the ID was wrong, the node was busy or
the ring was not enumerated. The controller should keep at most one request outstanding per node.

The answer is a two-word frame, a header {0xA or 0xB, status, the node's ID, the request's address}
and then the data word. The node inserts it only into two consecutive free slots that do not
follow a header, when both of its inner stages are empty, so a passing frame is never delayed or
split and the answer header is never read as the data word of a lone header. Under continuous
traffic with no gap of two idle words the answer waits, so the controller must leave gaps. The data
word of a READ answer is the register value. The data word of a WRITE answer is the register value
read back after the write.

.. list-table:: Answer status
   :header-rows: 1
   :widths: 10 60 30

   * - Status
     - Meaning
     - Data word
   * - 0
     - OK
     - Register value
   * - 1
     - Unmapped address (no register there, or address bits 1:0 not zero). Nothing written.
     - 0
   * - 2
     - Write to a read-only register. Nothing written.
     - Register value
   * - 3
     - Core domain in reset, access abandoned. Nothing read or written.
     - 0

An access takes about 3 ``clk_ring`` cycles, two synchronizer stages each way and 3 ``clk_core``
cycles from consume to answer ready. The answer then waits for two free slots. These latencies are
given for planning and are not part of the interface.

Registers
---------

All registers are 32 bits wide and in the core domain, at byte addresses. Counters saturate at all
ones, count at most one per event per ``clk_core`` cycle, are read-only and are cleared only by
``rst_core_n``. Unused upper bits read 0. Every address that is not listed, including
``0x120 + 0x40 p`` and ``0x13C + 0x40 p`` (causes 0 and 7), is unmapped and answers with status 1.

.. list-table::
   :header-rows: 1
   :widths: 17 18 6 7 12 40

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Content
   * - 0x000
     - ``ID_VERSION``
     - RO
     - 32
     - 0x57500100
     - [31:16] block code 0x5750, [15:8] major version 1, [7:0] minor version 0
   * - 0x004
     - ``CONFIG``
     - RW
     - 4
     - 0x0000000F
     - [3:0] plane enable, bit p for plane p. Bits 31:4 are ignored on write and read as 0.
   * - 0x008
     - ``FENCE_ENTRIES``
     - RO
     - 32
     - 32
     - Number of fence tracker entries
   * - 0x00C
     - ``RECORDS``
     - RO
     - 32
     - 0
     - Completion records accepted
   * - 0x010
     - ``FENCE_RELEASES``
     - RO
     - 32
     - 0
     - Fence releases accepted
   * - 0x014
     - ``CTX_REJECTS``
     - RO
     - 16
     - 0
     - Context words accepted at the port and ignored
   * - 0x100 + 0x40 p
     - ``BEATS_IN_p``
     - RO
     - 32
     - 0
     - Beats accepted at plane p
   * - 0x104 + 0x40 p
     - ``BEAT_ERRORS_p``
     - RO
     - 16
     - 0
     - Chunks of plane p with a beat-count error
   * - 0x108 + 0x40 p
     - ``BRESP_ERRORS_p``
     - RO
     - 16
     - 0
     - Error responses for plane p (by the plane field of ``bid``), counted one per cycle. Several
       in one cycle wait their turn, up to a backlog of 15, and further ones are not counted.
   * - 0x120 + 0x40 p + 4 c
     - ``DROPS_p_c``
     - RO
     - 16
     - 0
     - Chunks of plane p dropped at lookup with cause c, for c = 1 to 6

Drops and errors
================

A chunk is checked at lookup, and a chunk that fails is dropped whole before any of it is written.
It then sets no coverage bit and does not count as in flight. When several checks fail, the lowest
cause is counted.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cause
     - Check that failed
     - Counter
   * - 1
     - The message ID has no valid context (not outstanding)
     - ``DROPS_p_1``
   * - 2
     - The descriptor's epoch differs from the context's epoch
     - ``DROPS_p_2``
   * - 3
     - Chunk index at or above the chunk count
     - ``DROPS_p_3``
   * - 4
     - Offset not equal to chunk index x 4096
     - ``DROPS_p_4``
   * - 5
     - Last set on a chunk that is not the final one or clear on the final one, or the immediate
       flag set on a chunk that is not the final one
     - ``DROPS_p_5``
   * - 6
     - Message already full (every chunk has set its bit)
     - ``DROPS_p_6``

The beat count of an admitted chunk is checked at ``tlast``. Extra beats are discarded and never
written, and a short chunk keeps the beats that came. Either way the chunk sets no coverage bit, so
the message does not complete until a good copy of the chunk arrives, and ``BEAT_ERRORS_p`` counts
it. An error response on any burst still sets the chunk's bit, sets the record's error flag and
counts in ``BRESP_ERRORS_p``. A context word that is ignored counts in ``CTX_REJECTS``.

Rate for short messages
=======================

Full rate is one beat per plane per cycle. Every admitted chunk holds one of its plane's eight ack
slots from its lookup until its last B response has been counted, so short chunks are limited by the
B latency. A slot holding a chunk of n beats is busy for n + L + X cycles, where L is the B latency
and X the rest: the lookup and the opening of the slot, the wait for the frames of the chunk's
granules, the crossbar and write master registers, and the ack tracker. The rate of one plane is
then

  R(n) = min(1, 8 n / (n + L + X)) beats per cycle.

X grows with the frames that a chunk waits for. Its granules leave in frames of their own masters,
8 cycles apart, and the sends are planned one frame ahead. The plane plans from a queue of four
chunks, so a chunk can also miss the frame of its master and wait a whole rotation of 32 cycles.

The table below is one measurement, taken from the ``short`` run of the testbench, and not a floor
of the block. In that run L is 64 cycles and every message is a single chunk, sent on a random one
of the four planes. The messages are spread at random over 8 queue pairs, each base is a random
multiple of 32 bytes, and up to 200 messages are outstanding. The run lost about 0.08, 0.25 and
0.62 rotations per chunk at 128, 256 and 512 bytes. The last column is the X that the rates imply.

.. list-table:: Rates of one ``short`` run
   :header-rows: 1

   * - Message
     - Beats n
     - Beats per 1000 cycles, four planes
     - Per plane
     - X
   * - 128 B
     - 4
     - 1,074
     - 0.27
     - 51
   * - 256 B
     - 8
     - 2,007
     - 0.50
     - 56
   * - 512 B
     - 16
     - 3,029
     - 0.76
     - 89

The rate also depends on how many queue pairs the messages share, because a record that waits for
its predecessor leaves only through the pending search (see Completion records) and keeps its
message outstanding meanwhile. It depends as well on the bases and on the number of messages
outstanding. Single-chunk 128-byte messages ran at about 950 beats per 1000 cycles in another run
on 8 queue pairs and at 1,165 with one queue pair per message, and other seeds of the ``short`` run
gave 1,015 to 1,058 at 128 bytes.

By the formula, a plane reaches full rate once 7 n >= L + X. With X below 160 cycles, which these runs
suggest, that holds for messages of 1 KB and more at L = 64, but no run has measured that size.

The context SRAM sets a second limit. It makes one access per cycle, and a message of k chunks
needs k + 2 of them (its context write, one lookup per chunk and the read of its record fields).
With one-chunk messages on all four planes the block therefore carries at most one message every
three cycles, which is n / 12 beats per plane per cycle. This caps 256-byte messages at 0.67 and
128-byte messages at 0.33 beats per cycle.

Resets
======

Each reset pin is synchronized by two flops in its own domain, so the logic behind it is cleared at
the third edge of its clock after the pin falls and starts again after the second edge after the pin
rises. Until the third edge the ports still work. Both clocks must run during a reset, and each
reset must stay low for at least the minimum length given in the specification (section Resets).

.. list-table:: Ports during and after a core reset
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Behaviour
   * - ``plP_tready``, ``ctx_ready``
     - Low from the third ``clk_core`` edge after ``rst_core_n`` falls until the coverage banks have
       been cleared. They rise at the 67th ``clk_core`` edge after ``rst_core_n`` rises, or the 68th
       if the first synchronizer flop resolves late.
   * - ``fence_req_ready``, ``wmM_bready``
     - Low during reset. ``wmM_bready`` is high again from the first cycle after the reset.
   * - ``wmM_awvalid``, ``wmM_wvalid``, ``cmpl_valid``, ``fence_rel_valid``
     - Low during reset. Open bursts are abandoned.
   * - ``ring_*``
     - Keep working. An access in progress or arriving during the reset answers status 3.
   * - ``pt_*``
     - Keep running

When ``rst_core_n`` falls, the senders on the planes, the context port and the fence port may
withdraw what they offer, and they start again at a packet boundary once the ports are ready. After
a core reset every message is free, every counter reads 0 and ``CONFIG`` reads 0xF, also after a
``CONFIG`` write that the reset cut short.

A ring reset alone clears the node's ID and the words inside the node, and it abandons an access in
progress. A register write that already reached the core stays done, so a ``CONFIG`` write cut by a
ring reset leaves the old or the new value. Core configuration, counters and traffic are kept.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two planes on one coverage bank in one cycle
     - One update is granted and the other waits one cycle. The order between planes is free, and
       the bitmap is the same either way. The six-cycle path to ``cmpl_valid`` grows by the wait.
   * - Two updates of one message in back-to-back or every-other cycles
     - Both bits are kept, through forwarding of the words written by the two older updates.
   * - A context write and a lookup of the same message
     - The context write has priority at the SRAM. A lookup granted ``CTX_WRITE_LATENCY`` cycles or
       more after the context handshake sees the new context, and one granted earlier drops the
       chunk with cause 1. A chunk whose first beat is accepted at least one cycle after the context
       handshake is always looked up late enough.
   * - A fence and the accept of its message's record
     - The fence is released exactly once and never before the record is accepted. A record
       accepted before the fence is offered, or in any cycle after, releases it, also while the
       request waits at ``fence_req_ready``.
   * - A fence offered in the cycle of its context write, or before it
     - Not allowed. The fence may be judged before the context is seen and released at once.
   * - A predecessor link and the accept of the predecessor's record
     - The link is judged once, when the completion unit takes the context write, against the
       message state and the record accept of that cycle. If the predecessor has been accepted by
       then, the new record does not wait. Either way the new record never leaves before its
       predecessor's.
   * - A second fence request on a queue pair that has a fence
     - Waits at ``fence_req_ready`` until the first fence's release has been accepted on
       ``fence_rel_``
   * - A fence request while the tracker is full
     - Waits at ``fence_req_ready`` and is judged from its first offered cycle, so a record accepted
       meanwhile still releases it
   * - A duplicate chunk before the message is full
     - Admitted and written again with the same data. Its bit is already set or is set again.
   * - A duplicate admitted before the message is full and answered after
     - Written before the record leaves, because the record waits for every admitted chunk. Its
       update changes no bit.
   * - A duplicate that arrives once the message is full
     - Dropped with cause 6
   * - A duplicate that arrives after the record was accepted
     - Dropped with cause 1 while the ID is free, and with cause 2 once the ID is reused with the
       other epoch
   * - A context word for an ID that is still outstanding
     - Accepted at the port, ignored, counted in ``CTX_REJECTS``
   * - A context word for an ID in the cycle after the ID's record is accepted
     - Taken as a new message
   * - Two context words for one ID less than ``CTX_WRITE_LATENCY`` cycles apart
     - If the first is taken, the second is ignored and counted in ``CTX_REJECTS``. If the first
       is ignored, the second is judged as if it came alone.
   * - A late chunk of an earlier message on an ID that is back at the same epoch
     - Admitted as a chunk of the new message. The sender must prevent this (see Message IDs and
       epochs).
   * - Several records ready in one cycle
     - One is taken at once, and each of the others is found later by the pending search, so they
       do not leave back to back. A second record on another bank leaves 5 cycles after the first,
       and many pending records leave about one every five to six cycles (see Completion records).
       The order between queue pairs is free.
   * - A register read and a counter event close together
     - Events reach the counters through one register stage, so a read counts the events up to about
       two ``clk_core`` cycles before it. Which of two events that close to a read is counted is
       free.

Message IDs and epochs
======================

An ID is free again once its record has been accepted, and the receive queue engine toggles the
epoch with every reuse. The epoch alone cannot tell a message from the one two reuses earlier. A
late copy of a chunk of message A (epoch 0) that arrives after the ID came back at epoch 0 for
message C would be admitted as a chunk of C. The same epoch of an ID must therefore rest, counted
from the accept of A's record to the acceptance of C's context, for longer than any copy of one of
A's chunks can still be on its way to its lookup.

That time has two parts. The first is outside the block, in the network and in a plane MAC, and
only the sender can bound it. The second is inside the block, between the plane port and the
lookup, where a chunk can wait for a free ack slot, for the beats of a dropped chunk ahead of it to
be freed and behind context writes. We estimate this part at the B latency plus about 400 cycles,
plus any time in which the host side holds off ``awready`` or ``wready``, as long as context writes
leave the context SRAM free in some cycles. A chunk that has been admitted is safe, because it holds
A's record until it is written.
