Netlist that the bench and the RTL proof can read
=================================================

In signoff-1 the synthesized and final netlists had no port buses, because synthesis ran
``splitnets -ports``. The bench could not drive them, so gatesim, power and ir did not run. One
tie cell drove every constant input (``hilomap -singleton``), and 488 flops lost their register
names, which left 7,239 registers out of the RTL proof. Synthesis of commit 26808d7 (synth-4)
changed three things, and signoff-2 (commit 6aee2bc) is the first sign-off run on the result.

Changes
-------

* ``splitnets`` no longer splits ports, so both netlists keep the RTL's port buses.
* ``hilomap`` runs without ``-singleton``. Every constant input gets a tie cell of its own,
  placed beside its load (490 ties, fanout 1).
* Synthesis runs ``proc``, ``opt_clean`` and ``memory -nowiden`` before ``synth``. Register
  arrays then keep one name per word instead of becoming unnamed flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (f1186b1)
     - signoff-2 (6aee2bc)
   * - gatesim
     - not run (no port buses)
     - every bench run passes on the synthesized and final netlists
   * - power
     - not run
     - runs, on the workload's activity from 4000 to 12000 ns
   * - ir
     - not run
     - runs: 4.03% VDD, 4.27% VSS (the grid, see below)
   * - rtl, registers not proved
     - 7,239 of 29,992
     - 112 of 30,534 differ, 8 RTL and 20 netlist registers unpaired
   * - Slew from the tie net
     - 5.5 ns on 1,695 pins
     - gone (the worst slew is now a long signal net, 735.5 ps at ``_166557_/A``)

gatesim and power fail only on their pending rows, under which nothing fails any more, so those
rows go.

What is still open
------------------

The RTL proof names 112 registers whose next states differ from the RTL, for example
``plane[0].ack_tracker.held_valid[0]`` and ``slot_sending[0]``. Their fan-in holds registers that
have no partner, such as the netlist's ``plane[0].ack_tracker.update_slot[3]`` to ``[7]``, and
the 8 unpaired RTL registers include ``crossbar.eg_aw_id[18]`` and ``eg_w_strb[96]``. We take it
that synthesis merged or re-encoded these, so that the proof has no partner to stand for them, but
we have not checked it register by register. Until then the 112 stay a miss of the rtl check.

The static drop exceeds 3% on both rails of the grid as it was in this run. The record "Power
grid for the Pad crossings" gives the grid change that reads 1.42% at placement.
