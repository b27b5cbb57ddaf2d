Setup misses of signoff-1 by class
==================================

Signoff-1 (commit f1186b1) missed setup at SS on 2,732 endpoints (WNS -251.9 ps, TNS -144.5 ns).
We timed the same endpoints again in our own OpenROAD session on the sign-off layout with its SS
parasitics (TNS -142.0 ns there), and on the 5_cts database with placement wires. For each path
the slack was also worked out as if launch and capture clocks arrived together ("no skew" below),
which splits clock misses from logic and wire misses.

Classes
-------

.. list-table:: Extracted SS, signoff-1 (slack and medians in ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS
     - Worst no skew
     - Capture minus launch clock
     - Depth
     - Wire delay
   * - SRAM, staging addresses (west)
     - 56
     - -167.0
     - +137.8
     - -297
     - 13
     - 46
   * - SRAM, coverage write data and read address (east)
     - 270
     - -143.6
     - +91.2
     - -235
     - 13
     - 24
   * - SRAM, context address
     - 9
     - -161.0
     - +87.5
     - -248
     - 8
     - 147
   * - Clock-gate enables
     - 86
     - -171.7
     - +57.2
     - -259
     - 12
     - 24
   * - Other endpoints, met without skew
     - 1,710
     - -146.7
     - 0.0
     - -144
     - 9
     - 87
   * - From ``context_lookup.adm_valid``
     - 15
     - -251.9
     - -221.9
     - -21
     - 12
     - 164
   * - ``completion.pending``
     - 256
     - -200.9
     - -136.1
     - -54
     - 16
     - 87
   * - ``completion.waiting``
     - 179
     - -128.8
     - -95.5
     - -34
     - 17
     - 120
   * - Other logic and wire misses
     - 151
     - -203.2
     - -198.9
     - -35
     - 16
     - 123

Every SRAM miss is a clock miss. The macro clock pins are clocked 235 to 297 ps (median) before
the registers that launch their inputs, where the timing plan asks for about 85 ps at SS. With an
85 ps advance the worst slack would be +53 ps (staging), +6 ps (coverage) and +3 ps (context).
The wire is a small part of the staging and coverage paths, so neither the macros nor the
launching flops need to move. The context address is the exception: its select comes from
``adm_valid`` and goes 60 um east to the completion logic and back (147 ps of wire)::

     1   34.36   99.74   23.14  779.52 v _133134_/Y (INVx3_ASAP7_75t_SL)        (109,173)
                286.18   93.66  873.18 v _119111_/A (BUFx6f_ASAP7_75t_SL)       (170,174)
     4   27.09  304.92  134.42 1181.99 v _132684_/Y (AND4x1_ASAP7_75t_SL)       (170,173)
    10    7.76  159.64  144.22 1368.29 v _133705_/Y (NOR2x1_ASAP7_75t_R)        (116,174)

The logic misses all read or write the completion unit's 256-entry message flags by an ID in one
cycle. The start and end registers sit next to their first and last gate, but the logic between
them runs about 300 um for a start-to-end distance of about 100 um, because the flags and their
256-way muxes lie in the east. ``adm_valid`` feeds the source arbitration, the 256-wide next-state
epoch and the one-hot reduce into ``holder_check_epoch`` (19 gates, 1,115 ps from clock to D).
``ctxw_pred_id`` reads ``outstanding`` and fans out to the 256 ``waiting`` flops.
``lookup_id`` reads the same flags for the drop causes, whose ``ev_drop`` registers are placed
at x = 25 um beside the ring counters.

The ``completion.pending`` paths have one further cause. A single TIEHI cell drove 303 constant
inputs after placement, and the timer carries the 5.3 ns slew of that net through the gates it
holds::

     1    0.46  754.84   19.03  819.10 v _123490_/Y (AOI22x1_ASAP7_75t_R)
     1    0.60  295.86  225.05 1044.19 v _123491_/Y (OA211x2_ASAP7_75t_SL)

All 256 ``pending`` misses cross that gate, which costs them about 200 ps.

Fix
---

``flow/place/setup.tcl`` splits the tie nets after global placement and scan stitching, so that
each constant input gets its own tie cell beside it (302 TIEHI and 180 TIELO). We ran
``make place`` and ``make cts`` at 3 threads with it and compared the signoff-1 endpoints.

.. list-table:: Setup at SS on the signoff-1 endpoints, before and after
   :header-rows: 1

   * - Stage and class
     - signoff-1
     - Ties split
   * - 5_cts, ``completion.pending`` WNS / TNS
     - -35.3 ps / -2.26 ns
     - -19.0 ps / -0.44 ns
   * - 5_cts, every other class
     - unchanged
     - unchanged
   * - 5_cts, stage figures WNS / TNS
     - -96.0 ps / -11.3 ns
     - -96.0 ps / -9.5 ns
   * - 4_place, ideal clocks, WNS
     - 0.0 ps
     - 0.0 ps

Not done or not checked
-----------------------

We did not route or extract the new database, so the gain at sign-off is not measured. No
placement fix was tried for the logic classes, since the paths show a round trip to the flag
array rather than a misplaced register. Pulling ``ev_drop`` and the ``holder_check`` copies
toward their logic, or duplicating ``adm_valid`` for the context address, are the next steps to
try. An RTL stage for the flag reads was not written, so it has not been run against the
testbench, the mutants or ``make model``. Signoff-1 shows 1,695 loads on the tie net, so a later
stage still adds loads there, which we did not trace.

Since then synthesis maps every constant input to a tie cell of its own (commit 26808d7, 490 tie
cells of fanout one), so the split at placement is no longer needed and was not taken into the
flow.
