Ring answer, record error flag and clock-path slew at SS: a new pass from RTL
===========================================================================

Two RTL faults were mended in 5d4ea5e, and the 87 ps clock-path slew limit that the SDCs applied
at SS was replaced by the 60 ps of every other corner. Since the RTL changed, the layout pass is a
new build from synthesis, not a patch of signoff-13's database.

We ran:

- the testbench (``make bench``, and ``signoff run signoff/wpe.toml --only lock,design,bench``) on
  5d4ea5e and on a23fdd6, which adds the two runs below;
- synth-9, place-18, cts-23 and route-13: ``make route`` in a fresh clone of 5d4ea5e with an empty
  build folder, then ``make eco`` there (eco-15);
- our slew report at SS (``flow/reports/slew.tcl``) on route-13's database with an extraction of
  its own, and a dry run of the repair stage's clock-net mend (c9936b1) on the same database and
  extraction, in a session of our own;
- then, once eco-15 is built, in the same clone pulled to c9936b1 (which changes no input of any
  stage up to the ECO), ``make signoff SIGNOFF_ARGS=--record``: the repair stage (fix-4), the vt
  stage, the final stage and the sign-off. When this record was written, eco-15 was routing.

The route stage took 124 minutes (route-12: 47), with 57,107 router violations after the first
iteration and 0 at the end. eco-15 started from -322.1 ps of setup at SS and -42.5 ps of hold at
FF on route-13's extraction (1,642 pins over an electrical limit); its repairs reached -39.2 ps of
setup at SS on estimates, with hold met at both corners (+10.2 ps at SS, +10.0 ps at FF) and 15
electrical misses, and 4,596 cells added.

RTL faults
----------

The ring node inserted its answer as soon as both inner stages were empty, without looking at the
word then on ``ring_out``. A lone header that had just passed was followed by the answer header,
which the next node took as that header's data word. A flop beside the output stage now records
whether ``ring_out`` holds a header (a passing one, the answer header or a renumbered ENUMERATE
header), and the answer waits while it does.

The completion record took bit 81 (error) from the flags read in the cycle before the check. An
error response whose bank result reached the unit in the check cycle itself, which happens when the
last response of a duplicate comes two cycles after the filling update, was lost. The record now
merges that result. An assertion states that no context write or immediate admit of the taken
message comes in the same cycle.

The testbench runs for both, on the RTL before and after the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - 8d8c048 (before)
     - 5d4ea5e (after)
   * - ``ring_reset``: a lone header behind a waiting answer, 16 cases
     - fails, 13 errors (every case that reaches a waiting answer)
     - passes
   * - ``coverage``: a duplicate's SLVERR from 8 cycles before to 12 after the filling OKAY, 42 messages
     - fails, 4 errors (spacing +2 only, duplicate and short copy)
     - passes

::

    BENCH FAIL cycle 18138: lone header after 2 frames back to back: ring_out gave header 20020108
      with data word a0010000, expected header 20020108 alone
    BENCH FAIL cycle 51180: ID 147, duplicate of chunk 1 answered SLVERR 2 cycles after chunk 0's
      last OKAY: record without the error flag (bit 81)

Not covered: in the ring run, 3 of the 16 cases come before the answer is ready and cannot fail;
the phase of ``clk_ring`` against ``clk_core`` is not swept; the lone header is always a READ or
WRITE for the next node. In the record run, ``cmpl_ready`` stays high, so a record taken into the
skid register is never met by a late error; one arrangement of planes and masters is used; no bench
stimulus aims at the new assertion.

Clock-path slew at SS
---------------------

With one limit of 60 ps, our slew report on route-13's database and its own extraction fails at
SS:

::

    clk_core: 42425 pins, 32107 clock pins, worst slew 96.7 ps at clkbuf_0_plane[0].ingress.egress_clk/A,
      worst at a clock pin 41.3 ps
    FAIL clk_core: 23 clock tree pins over their slew limit, worst 96.7 ps > 60.0 ps at
      clkbuf_0_plane[0].ingress.egress_clk/A

The pins over the limit are of three kinds: the outputs of clock gates (ICGx1) that drive the one
buffer of their gated tree over a long wire, with that buffer's input (96.7 ps at
``plane[0].ingress.egress_gate.gate``, 76.9 ps at ``master[3].write_master.w_port_gate.gate_copy14``);
the inputs of leaf buffers on level-6 nets that drive four to six buffers (81.1 ps on
``clknet_6_5_0_clk_core``); and the two inputs on ``clknet_1_1_0_clk_core_regs``, a net of two
buffers (76.3 ps). The ECO splits nets of four or more buffers over 55 ps (five here), so the
other two kinds stayed. From c9936b1 the repair stage takes every clock net with a load over 55 ps
at SS on the ECO's extraction: a buffer net of two or more loads is split, and any other driver
goes up in size by the slew's excess. The dry run on route-13 split 8 nets and sized 13 drivers
(12 clock gates from ICGx1 to ICGx2, one repeater from BUFx12 to BUFx16f).

Routing time
------------

route-13's detailed route took 6,698 s (route-12: about 47 minutes for the whole stage) on a
global route with no overflow (M2 36% used, M3 46%). Most of the 57,107 violations after its first
iteration were on M2, near the pins:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   3124      0    899      0    302
    Metal Spacing      162   1350      0   3523      0    378
    Recheck             36   8119      0   5612      0   1659
    Short                0   4967    207   1778     47    528
    eolKeepOut           0  18045      0   2964      0   1533

eco-15's route of every signal net on the kept clock wires went the same way (75,905 violations
after its first iteration, 9,501 after its second). We have not yet found what made this placement
harder to route than place-17's; the netlist differs by the two RTL mends alone.

eco-15 stopped on its own check: after one route attempt of 6,318 s, one violation was left.

::

    violation type: Metal Spacing
        srcs: inst:context_lookup.context_memory.memory net:net7560
        bbox = (136.3840, 190.2600) - (136.3990, 190.2780) on Layer M2
    ERROR eco: 0 nets without wires, 1 router violations

.. list-table::
   :header-rows: 1

   * - Figure (eco-15's own extraction)
     - eco-14 (signoff-13)
     - eco-15
   * - setup at SS after the route
     - -59.7 ps, TNS -6.23 ns
     - -125.7 ps, TNS -17.89 ns (worst ``completion.waiting[148]``)
   * - hold after the route
     - -7.3 ps at FF, -9.6 ps at SS
     - -23.5 ps at FF, +3.6 ps at SS
   * - pins over electrical limits after the route
     - 56
     - 117
   * - detailed route
     - 3,080 s, 0 violations
     - 6,318 s, 1 violation

fix-4 by hand
-------------

After eco-15 stopped, we ran the repair stage of c92c5b6 by hand on its database
(``6_eco_failed.odb``) and extraction, in a folder of its own (12 threads). It takes the database
as eco-15 left it, with the router violation at the context SRAM. On eco-15's extraction the
clock-net mend sized 14 clock gates from ICGx1 to ICGx2 (worst load 83.4 ps at SS, at
``plane[0].ingress.egress_gate.gate``) and split ``clknet_1_1_0_clk_core_regs`` (77.5 ps); the
slew split took 3 signal nets. The larger gates clock their registers earlier, and hold at SS went
from -0.4 to -27.0 ps (TNS -10.6 ns) on the estimates of the changed nets, which hold repair then
met.

::

    before: setup_wns_ss_ps -125.7 ... hold_wns_ss_ps -0.4 ... hold_wns_ff_ps -23.5, electrical misses 117
    after the slew split: setup_wns_ss_ps -103.0 ... hold_wns_ss_ps -27.0 ... hold_wns_ff_ps -25.3, electrical misses 99
    after repair_design: ... electrical misses 1
    after setup repair: setup_wns_ss_ps -22.2 setup_tns_ss_ps -187.9 ...
    after hold repair: setup_wns_ss_ps -22.2 ... hold_wns_ss_ps 5.1 ... hold_wns_ff_ps 5.0, electrical misses 1

Its route of 3,515 changed nets on the kept wires stopped after 1,832 s on a pin without access
point (DRT-1231, the scan enable of ``registers.plane_counters[1].drop_counters[3].drops_counter.count[12]``),
and the retry took that net's wire off and routed again.
When this record was written the retry was still routing (20,325 violations after its first
iteration), so fix-4 has no routed figures.

Not run
-------

The vt and final stages and the sign-off of this pass did not run, and nothing above has a
sign-off verdict. The clock-path slew at SS after the repair stage's mend is not measured.
