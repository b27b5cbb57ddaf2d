Placed timing at the slow corner
================================

Each run is ``make place`` on the netlist of its commit: the floorplan at 50% utilization, the power
grid, global placement (not timing-driven, see below), a fanout tree for ``scan_en``, repair_design,
detailed placement and, from place-2 on, repair_timing on placement wires. Slack is at SS with
wires estimated from placement, ideal clocks, 5% derates and 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells (synthesis)
     - Instances placed
     - WNS ps
     - TNS ns
     - Failing endpoints
     - Place time
   * - place-1
     - ed320fd
     - 121,939
     - 136,729
     - -825.6
     - -2,172.7
     - 5,649
     - 148 s
   * - place-2
     - de958d8
     - 132,544
     - 148,155
     - -234.0 (-199.8 without the ``scan_en`` artifact)
     - -104.1
     - 1,443
     - 311 s
   * - place-3
     - e8fccee (RTL of de958d8)
     - 132,544
     - 148,137
     - -2.0
     - -0.004
     - 2
     - 393 s
   * - place-4
     - 159498c (backed out)
     - not counted
     - 151,237
     - -644.1
     - -217.3
     - 1,295
     - 450 s

place-1
-------

Nearly all of the 5,649 failing endpoints were in the four plane ingress units, and almost every
path started at ``crossbar.frame_index``::

    Startpoint: crossbar.frame_index[0]$_SDFFE_PN0P_
    Endpoint: plane[1].ingress.staging_valid[110]$_SDFF_PN0_
    ...  8 buffer levels across the die, then 20 logic levels
                            -825.6   slack (VIOLATED)

One frame counter in the crossbar fed the planners, read walkers and egress muxes of all four planes
across the 230 by 300 um die. The completion unit missed by 702 ps on paths from one check-ID flop
through the holder compares into the 256 pending flags, through serial BUFx2 chains that
repair_design had built for the fanout. No repair_timing ran.

Fix: every plane registers the common run signal and keeps its own frame count, the sender's
next-frame fields are registered a cycle ahead, and the completion unit decodes the next check ID
to a registered one-hot a cycle ahead and replicates its accept and check-ID flops (commits 464c9e9
and de958d8). Placement now runs repair_timing.

place-2
-------

The worst rows (234 ps) were the ring node and its crossing: the flow SDC leaves ``scan_en`` free
so that later hold repair sees the shift paths, and launched from ``clk_core`` into the ``clk_ring``
flops it was timed at the asynchronous pairing of 943 and 4000 ps edges. The flow SDC now times
``scan_en`` into each clock's flops from that clock only (commit 4a37d33). Without it the worst path
is the admit from the context unit into the completion unit's state (-199.8 ps), then the context
SRAM address (-196), the ack-tracker handshake with coverage (-177) and the plane descriptor
registers (-166, 134 endpoints).

place-3
-------

The same RTL as place-2 with the ``scan_en`` exception in the flow SDC, placed by ``.ci/run`` from a
clean checkout (``THREADS`` = 8). With the false cross-clock paths gone, repair_timing worked on the
real misses and ended at +0.18 ps; detailed placement afterwards left two endpoints just short::

    Startpoint: core_reset_sync.reset_sync.data_out$_DFF_P_
    Endpoint: plane[3].ingress.in_select$_SDFFE_PN0P_
                              -2.0   slack (VIOLATED)

    repair_timing  final |  12 removed | 1070 resized | 31 inserted | 0 cloned | WNS 0.182 | TNS 0.0

This is within 0.2% of the 943 ps period, with ideal clocks. The setup after the clock tree, with
real clock arrivals and the SRAM clock advance, is not known yet.

place-4
-------

A third RTL round aimed at the rows that place-2 still showed (local reset flops in each plane, the
context arbiter's order held in flops, per-master crossbar selects, and the completion flags read
separately for the candidate and the checked message). Placed, it was worse::

    repair_timing  0* | WNS -595.771 | 1403 violating endpoints | completion.pending[162]
    repair_timing  final | WNS -644.850 | 1295 violating endpoints | completion.pending[44]

    Startpoint: completion.check_id[1]$_DFF_P_
    Endpoint: completion.pending[20]$_SDFFE_PP0P_
        _128231_/Y (AOI22x1_ASAP7_75t_SL)   slew 3843.5   ...
                            -644.1   slack (VIOLATED)

The new 256-way decode of the candidate ID put a gate with a 3.8 ns slew into the pending-flag
path, which repair_timing did not mend. The round was backed out (commit 056ef8f), so the committed
RTL is the one that place-3 placed. Its plane and context changes were not tried on their own.

Global placement
----------------

Timing-driven global placement did not finish: its first reweighting stayed in the resizer's
rebuffering for over eight minutes on every attempt (``rsz::Rebuffer::fullyRebuffer`` in a stack
trace), so placement is driven by wire length and setup is repaired afterwards. Global routing of
place-1 (``make congestion``, the unbuffered clock net left out) had no overflow on any layer, with
7.2% use of M7.
