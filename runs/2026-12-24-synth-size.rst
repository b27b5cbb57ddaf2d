Synthesis size runs and the choice of FENCE_ENTRIES
===================================================

The first full synthesis (``make synth``, ASAP7 SS Liberty, approved list, scan flops and the RTL's clock
gates) came out far above the 50,000-cell estimate of the specification. We counted cells per unit from
the hierarchical statistics before flattening and reworked the two largest units before choosing the
fence tracker size.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - FENCE_ENTRIES
     - Cells
     - Flops
     - Cell area um2
     - SLVT share
     - Banned
   * - synth-1
     - first full RTL (commit 86e0d0f's units, before the back-unit rework)
     - 64
     - 166,145
     - 31,966
     - 36,852
     - 10.7%
     - 0
   * - synth-2
     - back units reworked (commit ed320fd)
     - 32
     - 121,939
     - 25,855
     - 31,520
     - 10.2%
     - 0
   * - synth-3
     - after the first timing round (commit de958d8)
     - 32
     - 132,544
     - 30,454
     - 33,299
     - 11.2%
     - 0

Cause and fix
-------------

In synth-1 the completion unit alone took 38,453 cells and 6,033 flops. Each of the 256 messages had a
7-bit in-flight counter with an up and a down port, and its record fields were carried through the ack
tracker slots and the coverage stages. We replaced the counters by a search of the few places where a
chunk can be in flight (32 ack-tracker slots, the coverage stages and the admit stage), and let every
record read its queue pair and length from the context SRAM. The back units fell from 72,700 to 45,300
cells in per-unit synthesis, and the completion unit to 19,236 cells.

The fence tracker costs about 57 flops and 172 cells per entry (7,095 cells at 32 entries, 12,547 at 64,
23,616 at 128, per-unit runs). Every allowed size leaves the block above 50,000 cells, so 32 entries is
the nearest, and the block carries 32 concurrently fenced queue pairs.

Cells per unit (synth-2)
------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells (all copies)
     - Flops (all copies)
   * - plane ingress
     - 4
     - 54,648
     - 11,612
   * - completion
     - 1
     - 19,236
     - 4,150
   * - write masters
     - 4
     - 9,380
     - 2,940
   * - ack trackers
     - 4
     - 7,468
     - 1,352
   * - fence tracker (32 entries)
     - 1
     - 7,095
     - 1,983
   * - coverage
     - 1
     - 6,383
     - 1,023
   * - crossbar
     - 1
     - 5,929
     - 8
   * - ring, crossing and registers
     - 1
     - 5,874
     - 1,074
   * - context
     - 1
     - 3,594
     - 553
   * - pass-through
     - 1
     - 2,304
     - 1,152
   * - reset synchronizers
     - 4
     - 28
     - 8

The first timing round (see the placement record) added 10,600 cells: the plane read-ahead of two
beats per SRAM, a frame count in every plane, the masters' second skid entries and the completion
unit's one-hot and replicated flops. The specification's size table gives synth-3 per unit.

Open
----

The block is 2.4 times the estimate and above the 100,000-cell ceiling of the limits, although within the
1.5 times margin that the size check allows. The plane ingress units are most of it: each holds about
1,600 flops of 256-bit beat registers (port, per-SRAM write, read-ahead and egress), which the frame
schedule needs at full rate.
