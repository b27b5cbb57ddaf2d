=======================
datca-wpe design review
=======================

The plan was reviewed against the requirements before design work started. Every finding below
comes with the case that fails, its severity, and the fix that went into the plan or the reason for
none. A second reading of the plan, after the RTL was under way, gave six more cases, which are
listed last with their outcome on the design as built.

The last column names the bench run or model check that covers the finding. A model check is named
by the design switch whose fault copy must fail (see the specification, section Protocol models).
Where no covering run exists yet, the column says open.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Chunks 3 and 6 of message 5 are granted on bank 1 in cycles 1 and 2. Both reads return 0,
       because the first write lands at the end of cycle 3. Forwarding from the younger update
       writes {3, 6} and then {6}, so bit 3 is lost and the message never completes.
     - Serious
     - In cycle 3 the merge takes the word written by the nearer of the two older updates to the
       same word in place of the read data.
     - Bench ``coverage``, pipeline model (``FORWARD_OLDER``)
   * - 2
     - ID 5 completes with mask 0x000F and is reused for a two-chunk message. Its first chunk merges
       to 0x000F, which never equals 0x0003, so the message hangs.
     - Serious
     - A full word is written back and forwarded as zero, every update carries its epoch and is
       discarded when the epoch has moved on, and the context write clears the per-message flags.
     - Bench ``coverage`` and ``cases`` (reuse), pipeline model (``FULL_WRITES_ZERO``)
   * - 3
     - Message 9 (two chunks) is full and its record accepted. A retransmitted chunk 1 that was
       admitted earlier is then acknowledged and sets bit 1 of the reused ID 9.
     - Serious
     - A message completes only when none of its admitted chunks is in flight, a full message drops
       further chunks at lookup, and stale-epoch updates are discarded.
     - Bench ``cases`` (duplicates) and ``record`` (duplicates around the full flag), message model
       (``HOLDER_SEARCH``, ``ADMIT_SETTLE``, ``EPOCH_CHECK``), pipeline model (``HOLDER_SEARCH``,
       ``ADMIT_HOLDER``, ``TAKE_CLEARS_PENDING``)
   * - 4
     - A fence on message 12 arrives in the cycle in which 12's record is accepted. The valid bit
       clears two cycles later, so the fence waits for ever. A context that names 12 as its
       predecessor has the same race.
     - Serious
     - The completion unit owns the outstanding, full and epoch state and the links, and checks
       fences and links against the record accept of the same cycle.
     - Bench ``race``, message model (``LINK_CLEAR``)
   * - 5
     - No port carried the epoch. A fence on a reused ID with the old epoch is released before the
       new message is placed.
     - Serious
     - The receive queue engine assigns the epoch in the context word, and the record and the fence
       request carry it.
     - Bench ``fence`` (a reused ID fenced with each epoch)
   * - 6
     - While the tracker is full, ID 7 completes, is reused at epoch 1, completes and is reused at
       epoch 0. A request held at ``fence_req_ready`` then waits on an unrelated message.
     - Serious
     - A request is judged from the first cycle it is offered, and an accept seen while it waits
       counts.
     - Bench ``fence`` (request held while the tracker is full), message model (``FENCE_WATCH``)
   * - 7
     - Entries counted fenced operations while the requirement counts fenced queue pairs. Sixty-four
       fences on one queue pair fill the tracker.
     - Serious
     - One entry per fenced queue pair. A queue pair has at most one fence outstanding, and a second
       request for a tracked queue pair waits at ``fence_req_ready``.
     - Bench ``fence`` (every entry in use, second request on a queue pair)
   * - 8
     - The throughput goal was the offered load, and the crossbar blocked at its head. Two planes
       starting chunks on the same master lose eight cycles each time, about 3,556 beats per 1000
       cycles against a goal of about 2,950.
     - Serious
     - The goal is 4000 at saturation. The crossbar became a frame rotation (second review, case 3),
       and a second run at 800 Gb/s requires ``tready`` never to fall.
     - Bench ``workload`` and ``offered``
   * - 9
     - With cut-through, ``tlast`` at beat 100 of 128 leaves a master owed four W beats after the AW
       for beats 96 to 103.
     - Serious
     - A burst is formed only from beats already in staging.
     - Bench ``random`` and ``cases`` (beat counts)
   * - 10
     - The 576 pass-through wires need 36.9 um at the 0.064 um M7 pitch, and the 35 um centre column
       also carried M7 straps.
     - Serious
     - A corridor of 60 um over the east staging SRAMs and the context SRAM, the bus split over
       M5 and M7, and no M7 straps (M6 joins M8 by stacked vias).
     - Global route in route-1, no overflow on any layer
   * - 11
     - Tap, filler and decap cells are not in the Liberty, so every netlist from the floorplan on
       would hold thousands of banned instances. ``FILLERxp5`` matched the fractional rule, and
       ``DONT_USE`` was inverted.
     - Serious
     - The list is built from LEF and Liberty, physical cells are kept by LEF class, macros are
       counted apart, and ``DONT_USE`` is the kit's cells less the list.
     - Cell list check on each netlist, and ``make cells-selftest`` on a planted banned cell
   * - 12
     - Each plane needs about 300 um2 of port logic, and 8 um beside a 46.8 um tile is 374 um2
       before taps and clock buffers.
     - Serious
     - A west strip of about 16 um
     - ``make west-strip`` on signoff-7's final database: each plane's strip is 1,071.6 um2 and
       its standard cells fill 17.5 to 58.3% of it, with 133 to 144 of each plane's port cells
       inside (the rest lie in the channel between the plane's SRAMs)
   * - 13
     - If input pauses for longer than the B latency, sent equals acknowledged half way through a
       chunk and the ack tracker closes it early.
     - Minor
     - Counts are compared only after the chunk's last burst has been sent.
     - Bench ``random`` (pauses of 100 to 300 cycles inside a chunk against B latencies of 20 to
       120 cycles)
   * - 14
     - A 60 ps macro clock advance at SS is about 33 ps at FF, which leaves -8 to -1 ps of hold
       against 55 ps hold and 8 ps uncertainty on 2,892 macro inputs.
     - Minor
     - An advance of at least 45 ps at FF, about 85 ps at SS
     - Our clock report in signoff-8: passes, every macro at least 54.6 ps ahead at FF. Hold at FF
       is open (-11.1 ps on 32 endpoints, signoff-8); the five failing paths in sign-off's hold
       reports at FF and the five at SS end at registers, none at a macro input.
   * - 15
     - 37 fF of M7 on an SDFHx1 gives well over the 320 ps slew limit at SS (about 530 ps from
       the kit's table for a lumped load).
     - Minor
     - A strong flop for pass-through stage 1, or a repeater at mid-height
     - Electrical check of signoff-8: no pass-through pin among the 100 pins over the slew limit
       at SS (its slew report at SS, read in full; the check fails on other nets)
   * - 16
     - A ring read of a core register waits for an acknowledge that a core in reset never gives, so
       a core reset alone stalls the ring.
     - Minor
     - Each reset is also synchronized into the other domain, so a handshake in progress is
       abandoned and the ring answers with status 3.
     - Bench ``reset`` and ``ring_reset``
   * - 17
     - At 256-byte chunks and a 64-cycle B latency the eight ack slots carry only about 0.8 beats
       per cycle.
     - Minor
     - The interface document states the rate for short messages, derived from the slots and the B
       latency.
     - Bench ``short``
   * - 18
     - The macro pin counts were one off, because the supply pins were missed.
     - Minor
     - Corrected
     - No test needed
   * - 19
     - The limit file should hold ``cells = 50000`` in place of 100,000.
     - Minor
     - Not adopted. The 50,000 of the requirement is an estimate, and synthesis settings alone
       move a count by half. The limit is a ceiling at twice the estimate, and the size is set by
       ``FENCE_ENTRIES`` to come nearest 50,000 and reported.
     - Size table of the specification
   * - 20
     - The block should find the queue-pair predecessor itself.
     - Minor
     - Not adopted. The requirement fixes the record order but not how it is learned. The
       receive queue engine owns the queue-pair state, so the context word carries the
       predecessor, and the interface states the field as its duty. Matching inside would cost
       5,120 flops of queue pairs and an age order over 256 messages.
     - Bench ``cases`` (queue-pair order)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 10 18

   * - Case
     - Failing case
     - Outcome
     - State
     - Covered by
   * - 1
     - A late duplicate's coverage update leaves a bit set after its message is full, which falsely
       completes the next message on the ID.
     - In cycle 3 the word of a full message stays zero, and the update only ends the chunk's
       flight.
     - Fixed in the design
     - Bench ``coverage`` (duplicates after the bitmap fills) and ``cases`` (duplicates), pipeline
       model (``FULL_STAYS_ZERO``)
   * - 2
     - The coverage register files are never cleared after reset and start with random contents.
     - All 64 words of the four banks are cleared after every core reset, and ``tready`` and
       ``ctx_ready`` stay low until the clear is done. Our macro models start with random contents.
     - Fixed in the design
     - Bench ``reset`` (random start state)
   * - 3
     - Whole-burst crossbar grants and same-address pair reads cannot sustain 4000 beats per 1000
       cycles.
     - The crossbar became a rotation in common eight-cycle frames, and the two staging SRAMs of a
       plane are addressed separately.
     - Fixed in the design
     - Bench ``workload``
   * - 4
     - A fence is released at once, because its message's context write has not yet reached the
       completion unit.
     - The context write reaches the completion unit after a fixed ``CTX_WRITE_LATENCY``, a fence
       is judged after ``FENCE_JUDGE_DELAY``, which is at least as long, and a fence may be offered
       only in a cycle after its context write was accepted.
     - Fixed in the design
     - Bench ``fence`` (a fence in the cycle after its context write), message model
       (``FENCE_JUDGE_DELAY``)
   * - 5
     - After a core reset alone, B responses of old bursts are credited to new chunks.
     - The host-side slaves are reset with ``rst_core_n`` and discard open bursts and responses
       within the minimum reset length. The interface states this as their duty.
     - Fixed in the interface
     - Bench ``reset`` (core reset in mid-traffic)
   * - 6
     - The chunk descriptor has no epoch, so a late duplicate is written into the buffer of the next
       message on the ID.
     - The epoch is in ``tuser`` bit 66 and checked at lookup. The same epoch of an ID returns only
       after a rest that the sender keeps.
     - Fixed in the design
     - Bench ``random`` (wrong epoch) and ``cases`` (reuse), message model (``EPOCH_CHECK``)
