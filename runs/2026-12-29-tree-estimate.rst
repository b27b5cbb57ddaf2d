The repair stage's tree mend on estimated wires, and signoff-15
=============================================================

Sign-off of the layout without the repair stage, with the pending list keyed by item
--------------------------------------------------------------------------------------

signoff-14 had ended SIGNOFF FAIL only because it read signoff-13's pending list. In a fresh
clone of 50a22ad, whose ``build`` links to the build folder of signoff-14 (synth-9, place-18,
cts-23, route-13 and eco-15 kept; not a clean checkout), we ran ``MEND_ROUNDS=0 make signoff
VT_FROM=6_eco SIGNOFF_ARGS=--record SIGNOFF_CORES=13`` (signoff-15). The mend's script had
changed since signoff-14 (edeef98), so the ECO's mend ran again and carried eco-15's one
violation (595 s), and the vt stage (vt-16) and the final stage ran again on the same inputs.

The vt stage swapped the same 809 cells as vt-15 (setup at SS -125.7 to -56.3 ps, hold at FF
-23.5 to -20.0 ps, 81 pins over the slew limit). The sign-off part took 219 minutes on 13 cores
and ended **SIGNOFF OPEN**: 24 checks pass, and routing, slack, clocks and electrical are open,
each miss under its row of ``signoff/pending``. Every figure equals signoff-14's:

.. list-table::
   :header-rows: 1

   * - Item of signoff-15
     - Figure
   * - ``slack:setup/func/SS``
     - -56.3 ps, TNS -1.83 ns on 177 endpoints (``context_lookup.ctxw_pred_id[1]`` to
       ``completion.waiting[148]``); +76.9 ps at TT, +132.3 ps at FF
   * - ``slack:hold/{func,shift}/FF`` and ``/TT``
     - -20.1 ps on 216 endpoints (TNS -1.71 ns) and -7.0 ps on 25, both from ``ctx_data[106]``
       to ``context_lookup.write_word[106]``; +2.3 ps at SS
   * - ``electrical:slew/{func,shift}/SS``, ``/TT``, ``/FF``
     - 81, 11 and 8 pins over, worst ``_178502_/A`` (594.7 ps at SS; a 191 um net driven by the
       flop ``plane[1].ack_tracker.cu_id[3]``)
   * - ``clocks:port_skew/func/SS/clk_core``
     - 49.2 ps against 47.15 ps, 6 of 6,236 port registers; 42.1 ps at TT and 38.0 ps at FF pass
   * - ``routing:rules/Metal_Spacing/M2``
     - 1 marker, eco-15's M2 spacing between ``net7560`` and the context SRAM
   * - passing
     - lock, size, design, placement, structure, grid, bench, coverage (100% of 1,289 lines and
       461 branches), equiv, mutants (29 of 30, 19 of 20), crossings, gatesim (24 of 24), lvs,
       macros, parasitics, corners, power (200.4 mW), rtl, drc (154 of 768 windows), ir (1.38%
       VDD, 1.40% VSS), exceptions, constrained, sdc, goals

Our reports in the same run: the clock report passes at every corner (SRAM advance 56.8 ps at
FF, insertion 441.8 to 547.3 ps at SS); the clock-slew report fails with 12 tree pins over 60 ps
at SS (worst 83.4 ps at ``clkbuf_0_plane[0].ingress.egress_clk/A``) and 2 at TT and FF (72.1 and
70.2 ps at ``clkbuf_2_2_0_clk_core_regs/A``), so ``make signoff`` ends with the reports row
failed; utilization 56.1%. ``--record`` wrote the same 19 figures to ``runs/signoff.csv``.

Tree mend on estimated wires
----------------------------

fix-5 split the level-1 register-tree net ``clknet_1_1_0_clk_core_regs`` (77.5 ps at the inputs
of its two tree buffers at SS) ahead of its repairs, and hold at SS went from -0.4 to -27.0 ps;
sizing the net's driver instead gave -25.5 ps (runs record, The repair stage on eco-15). That
record left open whether the change itself or its side effect, the placement estimate of the
changed nets, moved hold. Two probes on eco-15's database and extraction (2 threads, sessions of
our own) separate them. The net is routed over 99.2 um (41.0 um of it on M4, up to M7) where its
twin ``clknet_1_0_0_clk_core_regs`` takes 48.9 um; its driver sits at (138.5, 176.3) um and its
loads 41 um above it.

.. list-table::
   :header-rows: 1

   * - Late arrival at SS
     - eco-15's extraction
     - 14 clock gates sized up and BUFx24 on the routed wire (SPEF read again)
     - the same, wires of the changed nets off, database extracted again
   * - ``clkbuf_1_0_0_clk_core_regs/Y``
     - 230.3 ps
     - 231.0 ps
     - 222.0 ps
   * - ``clkbuf_1_1_0_clk_core_regs/Y``
     - 231.3 ps
     - 231.1 ps
     - 219.5 ps
   * - ``clkbuf_2_0_0_clk_core_regs/Y``
     - 271.8 ps
     - 272.5 ps
     - 263.5 ps
   * - ``clkbuf_2_2_0_clk_core_regs/Y``
     - 299.9 ps
     - 297.0 ps
     - 247.4 ps
   * - hold WNS at SS
     - -0.4 ps
     - (not read)
     - -25.5 ps

Sized on its routed wire, the driver moves its half of the tree by about 3 ps. With its wire
taken off, the net is timed on the placement estimate (clock nets estimated on M5 between pins
41 um apart) and the half reads 52.5 ps early where the other half moves 8.3 ps. The repair stage
timed every changed net that way until its route, so fix-5's hold repair (1,496 endpoints, 778
buffers) worked against a skew that the route would not keep: fix-5's routed nets, extracted,
read setup -50.0 ps at SS where repair had reached -22.2 ps.

From ad39db4 the repair stage sizes tree drivers (no split) after its setup and hold repairs, so
that the tree keeps its routed wires through them. Run up to its legalization on eco-15 (probe,
3 threads, 2,346 s, 9.4 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
     - Hold TNS at FF
   * - before (eco-15's extraction)
     - -125.7 ps
     - -17.62 ns
     - -0.4 ps
     - -23.5 ps
     - -2.62 ns
   * - after the slew split (3 nets) and repair_design
     - -125.5 ps
     - -17.30 ns
     - -0.4 ps
     - -23.5 ps
     - -2.62 ns
   * - after setup repair
     - -30.1 ps
     - -0.32 ns
     - -0.4 ps
     - -23.5 ps
     - -2.62 ns
   * - after hold repair (524 endpoints, 632 buffers)
     - -30.1 ps
     - -0.32 ns
     - +12.4 ps
     - +5.0 ps
     - 0.0
   * - after the tree mend (15 drivers sized up)
     - -27.1 ps
     - -0.30 ns
     - +12.4 ps
     - +4.6 ps
     - 0.0

The stage then added 772 cells, resized or moved 618, and changed 3,068 nets. Hold repair still
needs 632 buffers. The hold misses at FF on eco-15's extraction (523 endpoints within 5 ps, 311
below 0) start at registers of ``plane[1].ingress`` (140), the ``ctx_data`` input (123),
``scan_en`` (46) and the planes' ``tdata`` inputs (127), and end mostly in the four ingress units
(179 in ``plane[1].ingress``); none starts at an SRAM (our reading of eco-15's hold paths).

The repair stage has not been routed with this order: that needs a run of about three hours, and
the sign-off above held the machine's memory until its end.

Kept demand for the incremental global route (tried, reverted)
-----------------------------------------------------------------

fix-5's incremental global route reported 1.64% usage, its own 2,350 nets, since a global route
on a routed database routes no net. Its router violations, read against eco-15's database, are
almost all between a new or rerouted net and a kept one (the largest classes: 734 M3 shorts
between a rerouted and a kept net, 570 M3 and 568 M2 shorts between a new and a kept net, 486 M2
end-of-line keep-outs between a rerouted and a kept net). We tried to give the incremental route
the kept nets' demand (a08814d): every signal wire detached (155,637 nets), the ECO stage's full
global route (32.7% usage, 275 s), the wires attached again, and the incremental route started
after it; the figures read before and after were equal. A detailed route of that database on 11
threads (probe) stopped first on DRT-1231 at the same scan-enable pin as fix-5's first attempt
(``registers.plane_counters[1].drop_counters[3].drops_counter.count[12]``, 2,469 s); its second
attempt ended its first iteration at 23,558 violations, against 20,325 to 21,249 in fix-5's
attempts, and the kernel then killed it for memory beside the sign-off. With no sign that the
guides helped, 4e50d30 reverts the change. The incremental route's own congestion report counts
only the nets that it routes in both cases, so we could not read from it whether the kept demand
was counted.

The scan-enable pin of ``count[12]`` stopped the route on kept wires in eco-15's mends, in
fix-5's first attempt and in this probe: a stop there costs the first attempt (about 40 minutes).
