The fifth full pass: synthesis without FSM recoding, nearest SRAM taps, split tree nets
=====================================================================================

This pass runs the whole flow of main from synthesis on: the synthesis with ``-nofsm`` (since
88f148c, so that each ack tracker's ``update_slot`` keeps its three RTL bits for the RTL proof),
the nearest SRAM tap within the window (75cc6ab), a repair for a clock pin that the tree builder
left unconnected (64493dd), and an ECO that repairs with margins and splits heavy tree nets
(75cc6ab, 482d6a2). Its build folder started from a synthesis, floorplan and grid that an
earlier run had made from the same inputs (the stamps compare content, so those stages were not
run again); every later stage ran here, at 8 threads up to the tree stage and 12 for routing and
the ECO.

What eco-3's worst path was
---------------------------

An OpenROAD session on eco-3's database with its extracted SPEF (SS only) read the path to
``plane[2].ingress.send_upper_ones[1]`` (-224.5 ps). It runs from ``plane[2].ingress.send_plan``
through eleven stages to ``_195199_``, an AO21x1 whose fan-out of two lies 31 um east of it::

     2   33.3  536.1  212.3 1345.1 ^ _195199_/Y (AO21x1_ASAP7_75t_R)
               584.0   88.7 1433.8 ^ _199714_/A (AND4x1_ASAP7_75t_SL)

The net has the same driver and loads in route-4 and in eco-3, and the ECO's repair_design did
not touch it: it met the slew limit on route-4's wires. When the ECO routed every net again, its
new wire came out at 33.3 fF, 536 ps of slew and 212 ps of delay. A net near its limit can cross
it when it is routed again, so the ECO's repair_design now works 20% inside the slew and
capacitance limits, and its setup repair to a margin of 10 ps.

The tree builder's open clock pin
---------------------------------

The first tree stage on the ``-nofsm`` netlist stopped in gate balancing with ``integer value too
large to represent``. A session of ours found one gate copy,
``plane[2].ingress.chunk_entry[2].answer_gate.gate_copy3``, whose clock pin was connected to
``clk_core`` in the placed database and to nothing after ``clock_tree_synthesis`` (checked after
each step of the tree stage: open right after the tree builder). Its two registers had no
clock, and their infinite arrival stopped the balancing. The tree stage now lists every gate and
register clock pin on the clock ports before the tree builder, puts any that comes out
unconnected on the nearest leaf net of its tree, and prints the count (``tree: 1 clock pins
reconnected after the tree builder``).

cts-8 against cts-6
-------------------

``make cts`` (8 threads, 14 minutes for the second stage), ``make reports ESTIMATE=1
REPORT_MODES=func`` on the tree database, and our port-register window session (one corner a
session):

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6 (bb09d51)
     - cts-8 (64493dd)
   * - Setup WNS, TNS at SS after repair
     - -61.0 ps, -1.5 ns
     - -59.6 ps, -3.4 ns
   * - Hold WNS after repair, hold buffers, clock buffers
     - -4.2 ps, 6,444, 3,654
     - -3.1 ps, 6,771, 3,659
   * - Design area, utilization
     - 39,551 um2, 55%
     - 39,564 um2, 55%
   * - ``clk_core`` registers at SS, min, mean, max
     - 418.5, 449.9, 517.5 ps
     - 439.9, 458.1, 516.0 ps (skew 76.1)
   * - SRAM advance at FF, least (our clock report)
     - 52.6 ps
     - 58.9 ps
   * - Port registers from the mean at SS, at FF
     - 67.5 ps (115 over 47.2), 49.3 ps (49 over)
     - 50.9 ps (1 over), 34.9 ps (0 over)
   * - Worst tree slew at TT (our report)
     - 72.3 ps
     - 64.8 ps on nine leaf-buffer inputs of one level-7 net (8 over 60 ps); clock pins 44.0 ps

One macro still hangs on a level-1 net (``plane[2].ingress.staging_even`` on
``clknet_1_0_0_clk_core_regs``, 54.2 ps ahead at FF after one delay stage): the nearest-net rule
takes a level-1 net where no nearer net lies inside the window.

route-5
-------

``make route`` on cts-8 (12 threads). Global route: no overflow; on global-route wires, setup
-270.6 ps at SS (TNS -43.5 ns) and hold -18.5 ps, against -83.7 ps and -15.5 ns on route-4. A
global route of the same database by a session of ours (the route stage's settings, 3 threads)
gave the same figures and the paths. The worst are electrical: ``context_lookup.sram_we``, a
SDFHx1 with a fan-out of seven, drives 44.4 fF with 578 ps of slew on its way to the completion
unit's ``check_*`` flags, and ``_119774_`` (BUFx3, from ``context_lookup.adm_valid``) drives 43.4
fF into the planes' ``lk_valid``::

     7   44.4  578.3  250.4  763.9 ^ context_lookup.sram_we$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    10   43.4  104.5   31.1  647.9 v _119774_/Y (BUFx3_ASAP7_75t_SL)
     2    5.9  152.6  256.8  904.7 ^ _119776_/Y (NAND2x2_ASAP7_75t_SL)

These are slew and capacitance misses, which the route stage leaves to the ECO's repair_design on
the extracted wires. Detailed routing went on.

route-5 took 60 minutes (53 in detailed routing, 30.6 GB), with no router violation and no
unrouted net. A session of ours routed cts-8 globally once more (2 threads) to read each
macro's advance at FF on global-route wires: the least was 53.0 ps
(``plane[2].ingress.staging_even``), against 24.3 ps for cts-6 on the same proxy, and every
macro was over the 45 ps of our clock report.

eco-4: the ECO on route-5
-------------------------

The first ``make eco`` on route-5 also ran the tree and clock stages again, since their stamps
then listed ``clock_wires.tcl``, which held the new split procedure. That second tree database
had the same instances, masters, places and connections as cts-8 (a comparison of ours over
every instance and net), though its bytes differed; cts-8's own database was put back, and the
procedures moved to ``flow/eco/split_clock.tcl``, which only the ECO stamp lists. That run then
stopped in repair_design with EST-0104 (inconsistent parasitics state), because the split was
made after the extraction had been read again; the split now comes ahead of the trim's
placement estimate and the second reading. The second run (flow of 751064a, 12 threads) read,
extracted before any change::

    before: setup_wns_ss_ps -336.2 setup_tns_ss_ps -88338.2 hold_wns_ss_ps -38.4
            hold_wns_ff_ps -27.5 hold_tns_ff_ps -3048.5, electrical misses 1620

so route-5 is 199 ps worse on setup than route-4 was when extracted (-137.6 ps), on the same
electrical causes as at global route. It split 11 tree nets (worst input 71.5 ps at SS, on
``clknet_4_3_0_clk_core_regs``). repair_design, now 20% inside the limits, found 1,266 slew
misses and 1 capacitance miss, resized 678 cells and inserted 1,552 buffers on 993 nets. Setup
repair then brought setup to -50.4 ps (TNS -0.36 ns) with the changed nets timed without wires.
Hold repair at both corners inserted 1,229 BUFx2 and ended at +10.0 ps on the same footing.
After legalization (3,997 cells added, 1,978 resized or moved) every signal wire was taken off
and the design routed again: 57 minutes in all, 41 in detailed routing, 32.3 GB at peak, no
router violation and no unrouted net. Extracted after the stage::

    after:  setup_wns_ss_ps -250.6 setup_tns_ss_ps -19327.1 hold_wns_ss_ps 1.7 hold_tns_ss_ps 0.0
            hold_wns_ff_ps -26.0 hold_tns_ff_ps -4521.8, electrical misses 139

TNS fell from -88.3 to -19.3 ns, hold at SS is met, and the electrical misses fell from 1,620 to
139. Two causes remain, read by a session of ours on eco-4's database with its SPEF:

- Setup: the worst endpoint is again in ``plane[2].ingress``'s ``send_upper`` logic
  (``send_upper_ones[3]``, -250.6 ps), behind ``_195698_``, an AO21x1 whose net runs to
  ``send_upper[24]`` and an AND4 35 and 69 um east of it. Driver and loads stand where they
  stood in route-5, but the net's routed length went from 73.2 um in route-5 to 203.2 um after
  the ECO's new route (40.0 fF, 644 ps of slew, 245 ps of delay). eco-3's worst endpoint was
  the same shape on the same unit. Repair with margins does not reach a net whose wire
  triples when everything is routed again; what is left is a repair of the routed result, which
  the stage does not yet make.
- Hold at FF: the worst endpoints are the write-data inputs of ``plane[2].ingress.staging_even``
  (``wd_in``, -26.0 ps), launched by ``port_data`` registers behind a gate copy at 279.0 ps and
  captured by the macro at 301.4 ps, through its tap on a level-1 net, a BUFx12 repeater whose
  stage takes 68.8 ps at FF on the new wires, and one delay stage. Hold repair ended with every
  endpoint at +10 ps or better on route-5's wires, and no hold buffer stands on these paths, so
  the new route moved them by about 36 ps; which side moved has not been read.

signoff-5
---------

signoff-5 is ``make signoff SIGNOFF_ARGS=--record`` on eco-4 (flow of 751064a). Its build step
failed: our stream check rejected the GDS on 31 warnings of KLayout's DEF reader (``Joining path
... because of short-edged begin or end segments``, all on M2), so sign-off's ``drc`` and ``lvs``
found no GDS, and the make target did not run our cells-all, scan-sim and reports. The router
had ended or broken about 40 straight wires with segments of 3 nm and a zero extension, such as
``( 80940 * ) ( 80937 * 0 )``. A first fix that let the check pass those warnings was wrong and
was taken back: ``signoff run --only drc,lvs`` on that GDS failed LVS on 29 database wires
missing from it, each 3 to 6 nm past such a stub (for example on M2 at 80.934 um, where the
database's segment before the stub reaches 80.931 um with its default extension of half the
width). c5e627f writes, in the copy of the DEF that KLayout streams, each such segment as one
straight run with the extension that the database's shape has (``( 80937 * 6 )``, 37 points on
eco-4); the stream then has no warning, our check passes, and ``signoff run --only drc,lvs`` on
that GDS gives LVS PASS (7 of 7 items). The same database's other checks come from signoff-5's
own run, and our cells-all, scan-sim and reports were run by hand (``make -k cells-all scan-sim
reports``) on it.

DRC on that GDS failed, with 112,439 markers in the 154 windows that the deck ran on, against
none on route-4 (signoff-4): 38,105 of V1.M2.EN.2 (enclosure of V1 by M2 on one side), 3,652 of
M3.S.6 and 667 of M2.S.6 (corner-to-corner spacing), 1,387 of M4.S.3, 1,062 of M4.S.4 and others;
the rules that stock blocks also break are not judged. The V1.M2.EN.2 markers lie all over the
die, not at the 37 points that the stream rewrite touched, so they come from eco-4's routing,
which the router reported clean. No ECO-routed database had been through the deck before (eco-2
and eco-3 were not signed). The cause has not been read; the ECO's detailed route runs with the
route stage's settings on a database that was routed once and had every wire taken off.

Figures against signoff-4:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (route-4, no ECO)
     - signoff-5 (eco-4)
   * - Setup WNS, TNS at SS
     - -137.6 ps, -45.6 ns, 1,159 endpoints
     - -250.6 ps, -19.65 ns, 811 endpoints
   * - Hold WNS at FF, TT, SS
     - -30.6 ps (1,407), -32.8 ps, -41.4 ps (420)
     - -26.0 ps (312, TNS -4.49 ns), -7.7 ps (82), met
   * - Signal slew at SS, capacitance, unbuffered input ports
     - 1,824 pins, 2 outputs, 72 ports
     - 139 pins, none, 21 ports
   * - RTL proof
     - 112 of 30,534 registers differ
     - 36 of 30,537 differ
   * - ``clk_core`` registers at SS, min, mean, max (our clock report)
     - 440.5, 474.4, 548.8 ps (spread 108.4)
     - 458.7, 483.8, 553.0 ps (spread 94.3)
   * - SRAM advance at FF, least (our clock report)
     - 26.7 ps (``plane[0].ingress.staging_odd``)
     - 17.6 ps (``plane[2].ingress.staging_even``), mean 68.0 ps
   * - Clock-pin slew at TT, worst tree pin at TT (our slew report)
     - 42.9 ps, 104.1 ps
     - 82.8 ps, 120.8 ps (``sram_clock_repeater_10_1/A``)
   * - DRC, LVS
     - pass, pass
     - fail (112,439 markers), pass
   * - SLVT share, synthesized and final
     - 11.3%, 11.1%
     - 11.6%, 11.7%

The ECO split 11 heavy tree nets, and no leaf-buffer input of the register tree is over 60 ps
at TT now (signoff-4 had eight at 104.1 ps). Eight tree pins are over: the two leaf-buffer inputs
of the gates' tree on one net (``clkbuf_leaf_412`` and ``_416_clk_core``, 71.4 ps),
``delaybuf_394_clk_core/A`` (75.0 ps), ``clkbuf_1_0_0_clk_core_regs/A`` (60.0 ps), and, worst,
the ECO's own SRAM structures. The trim
stage puts each SRAM delay stage (a BUFx4) between the macro's BUFx16f clock buffer and the
macro's clock pins, so the BUFx4 drives the pins: 108.8 ps at ``sram_clock_delay_4/Y`` and 82.8 ps
at ``coverage.bank[0]``'s clock pins at TT. The stage belongs ahead of the BUFx16f. The tap wire of
``plane[2].ingress.staging_even``'s level-1 net reaches 120.8 ps at its repeater.

What the next pass needs, from these reads: the DRC cause in the ECO's route; a repair of the
routed result (or a route that keeps repaired nets' wires) for nets such as ``_195698_``; SRAM
delay stages ahead of the macro's clock buffer; no SRAM tap on a level-1 net; and the RTL proof's
8 constant registers, which need their names kept in synthesis or a reset in the RTL.

When this record was written, signoff-5's own run was still in its shift-mode timing audit
(after 67 minutes of the functional one), so its clocks, ir and later items and its
``--record`` figures are not in it; the port-register window here is from our own session on
the final database and SPEF (6,236 port registers): 58.7 ps at SS (1 over 47.2 ps), 46.5 ps at
TT and 39.4 ps at FF.
