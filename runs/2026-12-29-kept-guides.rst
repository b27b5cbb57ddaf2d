ECO repairs on sign-off's port reference, and routes on kept guides
==================================================================

The build folder of the earlier sessions was gone, so the layout was built again from an empty
build folder in a fresh clone of 6a56dd7: ``make route`` (synth-10, place-19, cts-24, route-14),
then, pulled to 62b862a, ``MEND_ROUNDS=0 make eco`` (eco-16, stopped; eco-17 at 7accb83). Stages on 3 threads and
routes on 12, as pinned in the Makefile.

Rebuild
-------

synth-10, place-19 and cts-24 gave the figures of synth-9, place-18 and cts-23 (133,053 cells;
38,272 um2 and -0.2 ps; 39,787 um2, -34.3 ps and -1.39 ns, hold +0.7 ps). The route did not repeat
route-13, on the same inputs and thread counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - setup at SS on global-route wires
     - -252.0 ps, TNS -71.2 ns
     - -148.5 ps, TNS -40.5 ns
   * - hold on global-route wires
     - -21.7 ps
     - -29.5 ps
   * - router violations after the first iteration
     - 57,107
     - 57,914
   * - detailed route
     - 6,698 s, 0 violations
     - 2,784 s, 0 violations
   * - setup at SS on the extraction at the ECO's start
     - -322.1 ps
     - -199.7 ps, TNS -68.39 ns

Which step first differed was not traced; the stage's stamp and its inputs were the same.

The ECO's port reference
------------------------

The SDC takes its port budgets from the register nearest the mean clock arrival when it is read
(``at_mean_arrival``). The ECO had read it on the route stage's wires before any parasitics, and
sign-off reads it after the extraction. The ECO now runs in two sessions: its clock edits and their
extraction (``flow/eco/eco_clock.tcl``, stage ``6_eco_clock``), then the repairs, in a session
that reads the database, the extraction and then the SDC (``flow/eco/eco.tcl``). On the same
database and extraction (route-14 with the clock edits), the two readings differ:

.. list-table::
   :header-rows: 1

   * - Figure on the clock edits' extraction
     - SDC read before any parasitics (clock session)
     - SDC read after the extraction (repair session)
   * - setup at SS
     - -200.5 ps, TNS -63.10 ns
     - -200.5 ps, TNS -60.13 ns
   * - hold at SS
     - -20.7 ps, TNS -1.80 ns
     - -36.0 ps, TNS -8.93 ns
   * - hold at FF
     - -32.3 ps, TNS -5.50 ns
     - -32.3 ps, TNS -20.70 ns

eco-15's repair met hold at FF on the first reading (+10.0 ps), and signoff-15 then found -20.1 ps
at FF on 216 endpoints, worst from the input port ``ctx_data[106]``.

Kept guides
-----------

eco-15 took every signal wire off route-13's database and gave every net new guides from a full
global route; it read setup -125.7 ps at SS on its extraction after its route, where its repair had
reached -39.2 ps. A stage now saves each routed net's guides before the wires come off, and after
the incremental global route gives every net that it did not change its saved guides back
(``save_guides`` and ``restore_guides``, ``flow/eco/common.tcl``); the changed nets keep the
global route's. In eco-17 the full global route had given 82,618 of the 147,517 unchanged nets
other guides than the ones route-14's detailed route followed. The repair stage
(``flow/eco/fix.tcl``) now routes the same way, every signal net on the kept clock wires, instead
of the changed nets on the kept wires of all others (fix-5: 9,720 router violations).

eco-16 and eco-17
-----------------

eco-16, the first run, stopped at its placement check (DPL-0033): the repair session's snapshot
came after the clock edits, so its legalization locked their nine unlegalized cells. The clock
session now lists them for the repair session (7accb83), and eco-17 ran again from the clock edits.

.. list-table::
   :header-rows: 1

   * - Step of eco-17
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Electrical misses
   * - route-14's extraction, clock session (SDC before parasitics)
     - -199.7 ps, TNS -68.39 ns
     - -20.7 ps, TNS -4.42 ns
     - -26.4 ps, TNS -5.16 ns
     - 1,814
   * - clock edits' extraction, repair session
     - -200.5 ps, TNS -60.13 ns
     - -36.0 ps, TNS -8.93 ns
     - -32.3 ps, TNS -20.70 ns
     -
   * - after setup repair (changed nets on estimates)
     - -20.6 ps, TNS -0.22 ns
     - -36.0 ps
     - -32.3 ps
     -
   * - after hold repair (2,693 buffers)
     - -20.6 ps, TNS -0.22 ns
     - +10.1 ps
     - +10.0 ps
     - 49
   * - after the route (eco-17's own extraction)
     - -73.8 ps, TNS -12.96 ns
     - -0.2 ps, TNS -0.0002 ns
     - -11.5 ps, TNS -0.11 ns
     - 60

eco-17 added 5,818 cells and resized or moved 1,753; 15,398 nets changed. Its detailed route of
every signal net (151,047 wires taken off, 6,042 clock nets kept) took one attempt of 3,079 s and
ended with 0 violations and no unrouted net (peak 38,210 MB; 4,352 s for the repair session).
Against eco-15 on route-13, each figure after the route is better: setup -73.8 against -125.7 ps
(TNS -12.96 against -17.89 ns), hold at FF -11.5 against -23.5 ps, 60 electrical misses against
117, and no router violation against one. The route still lost 53.2 ps of setup at SS against the
repair's estimate (-20.6 ps); the worst endpoints after it are ``completion.waiting[173]``
(-73.8 ps), ``plane[2].ingress.send_last_byte[0]`` (-73.7 ps) and
``master[0].write_master.awaddr[55]`` (-65.1 ps), and which of their nets moved was not traced.
The hold misses at FF after the route are at ``plane[2].ingress`` scan inputs and port registers
(worst ``plane[2].ingress.at_open_id[1]`` SI, -11.5 ps).

The repair stage on eco-17
--------------------------

``make fix`` at 7accb83 (fix-7) on eco-17's database and extraction, 12 threads, 4,931 s, peak
39,018 MB:

.. list-table::
   :header-rows: 1

   * - Step of fix-7
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Electrical misses
   * - eco-17's extraction
     - -73.8 ps, TNS -13.12 ns
     - -0.2 ps
     - -11.5 ps, TNS -0.10 ns
     - 60
   * - after the slew split (1 net split, 5 kept) and repair_design
     - -73.8 ps, TNS -13.03 ns
     - -0.2 ps
     - -11.5 ps, TNS -0.10 ns
     - 1
   * - after setup and hold repair (estimates for changed nets)
     - -24.1 ps, TNS -0.62 ns
     - +12.9 ps
     - +5.0 ps
     - 1
   * - after the tree mend (17 drivers sized)
     - -28.5 ps, TNS -0.84 ns
     - +14.5 ps
     - -1.1 ps
     -
   * - after the route (fix-7's own extraction)
     - -53.8 ps, TNS -9.69 ns
     - +12.3 ps
     - -11.7 ps, TNS -1.21 ns
     - 1

The stage added 145 cells and resized or moved 266; 987 nets changed. Its detailed route of every
signal net (156,854 wires taken off) took one attempt of 3,481 s and ended with 0 violations and
no unrouted net, with no DRT-1231 stop. The global route had given 91,433 of the 162,079 unchanged
nets other guides than eco-17's route followed; they were given back.

With 987 nets changed, the route of every net still moved setup at SS by 25.3 ps (-28.5 to
-53.8 ps) and hold at FF by 10.6 ps on the stage's own figures. Kept guides did not keep the
routed timing: which nets' routes moved, and by how much, was not traced. The worst
setup endpoints after it are in the completion unit (``completion.waiting[173]``, -53.8 ps;
``completion.check_onehot[143]``, -46.9 ps) and the read-buffer clock-gate enables of
``plane[1].ingress`` (-45.4 ps). The hold misses at FF are on port paths (``ctx_data`` into
``context_lookup.write_word``, worst -11.1 ps; ``plane[1].ingress.ev_beats_in``, -11.7 ps). These
figures are on the SDC read at the start of the stage, whose reference register was chosen before
the tree mend; the vt stage reads it again on fix-7's extraction.

The vt stage and the final stage
--------------------------------

``make vt`` (vt-17, on fix-7's database and extraction, 516 s) read the SDC again on fix-7's
extraction: hold at FF -9.3 ps (TNS -0.63 ns) where fix-7 had read -11.7 ps on the reference
register chosen before its tree mend. Its setup swaps took setup at SS from -53.8 to -41.1 ps (TNS
-10.26 to -1.34 ns); one slew swap cleared the one pin over the limit; 330 hold swaps took hold at
FF to -4.6 ps (TNS -0.06 ns) and left 100 endpoints under the 2 ps target (the first 20 that the stage lists include
``plane[1].ingress.desc_user[1][3]`` D at -2.5 ps and ``plane[1].ingress.lk_offset[12]`` D at -2.1 ps); hold at SS stayed at
+12.3 ps. 616 cells were swapped. ``make final`` then wrote the fill, the GDS and the hand-off
SDCs (runs/wpe_layout.png is drawn from that database).

No ``make signoff`` has run on this layout. A partial run of the sign-off command on the final
stage's database, ``signoff run signoff/wpe.toml --only slack,electrical,clocks --out <own
folder> -j 12`` in the clone at 7accb83 (not recorded, against the pending list of signoff-15),
read in its first 20 minutes:

- electrical: every slew item passes at SS, TT and FF in both modes (its verdict fails only on the
  pending rows, written for signoff-15's layout, that no longer match a miss);
- slack: setup at SS -41.1 ps, 143 of 65,313 endpoints, TNS -1.18 ns (worst
  ``plane[1].ingress.chunk_input[1]`` to the enable of
  ``plane[1].ingress.read_buffer[1].entry[0].entry_gate.gate_copy8``); hold at FF -4.6 ps, 32
  endpoints, TNS -0.05 ns, in both modes (worst ``plane[0].ingress.port_register[0].user[41]`` to
  ``plane[0].ingress.desc_user[1][41]``); hold at TT met in both modes.

Its clocks check (port skew, clock-pin slew) had not finished when this record was written.

What this pass shows
--------------------

- Reading the SDC after the extraction changed the ECO's view of hold at FF from TNS -5.50 to
  -20.70 ns on the same parasitics, and eco-17 came out of its route at -11.5 ps of hold at FF
  where eco-15 had come out at -23.5 ps.
- Routing every signal net again, with the nets left alone on their old guides, ended with 0
  router violations in one attempt in both eco-17 (3,079 s) and fix-7 (3,481 s), and no DRT-1231
  stop, where the route of the changed nets on kept wires had not ended clean on eco-15 (fix-5).
- It did not hold timing: with 987 nets changed, fix-7's route still moved setup at SS by 25.3 ps
  and hold at FF by 10.6 ps. The vt stage's swaps, which need no route, recovered 12.7 ps of setup
  and 4.7 ps of hold at FF.
- vt-17 misses the targets that this layout pass aims at: hold at FF (-4.6 ps on 32 endpoints in
  the partial sign-off run) and setup at SS (-41.1 ps against signoff-13's -17.1 ps). Signal slew
  passes at every corner in that run.
