Clock tree built for the floorplan
==================================

In the first full pass the tree stage left the stock tree largely alone. Its clock gates sat high
in the tree, its clock ports drove the wire to the root themselves, and the scan chains hopped
between branches. The run cts-2 builds the tree to the floorplan instead. Its figures are from
``make cts`` at 8 threads and ``make reports`` on ``5_cts.odb`` with wires estimated from placement
(``ESTIMATE=1``), so they are estimates and not sign-off figures.

What changed
------------

Clock gates are cloned in placement. The registers of each gate are split by position until a
group has at most 24, and every group gets its own copy of the gate at its centre. The log gives::

    clock gates: 767 copies added, at most 24 registers each

Each clock port drives a BUFx16f placed beside its pin (``clk_core_root_buffer``), so the wire
from the west edge to the tree's root no longer hangs on the port's input driver.

Once the tree is built, the scan chains are reordered so that a hop stays within a leaf net::

    scan reorder: before, 18109 hops across leaf nets (14130 across parent nets), 43824 um
    scan reorder: after, 3928 hops across leaf nets (1631 across parent nets), 97523 um

The SRAM advance is now measured against each macro's own registers, those on its input and
output paths, and not against every register within 60 um. A macro that swings between a net
just too late and one past its window takes the early net after four rounds. The third and
fourth tree runs of this work stopped on that swing (``plane[1].staging_even`` at 43.95 ps, under
the 45 ps floor), and cts-2 settles every macro in six rounds.

The SDCs hold clock-path slew to 60 ps at TT and FF and 87 ps at SS. The specification derives
87 ps from the library (BUFx12's transition at SS is 1.45 times that at TT).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 (db416ae)
     - cts-2
   * - Setup WNS, TNS at SS after repair
     - -96.0 ps, -11.3 ns
     - -104.3 ps, -23.2 ns
   * - Hold WNS, TNS after repair
     - -132.2 ps
     - -6.6 ps, -0.1 ns
   * - Hold buffers
     - 16,158
     - 9,217
   * - Clock buffers (tree builder's)
     - 4,249
     - 5,335
   * - Clock gates
     - 433
     - 1,200
   * - ``clk_core`` register insertion at SS, min, mean, max
     - 499, 570, 646 ps (signoff-1, extracted)
     - 438.1, 496.3, 609.4 ps
   * - Register spread at SS, FF
     - 147 ps at SS (signoff-1)
     - 171.3 ps, 127.5 ps
   * - Worst clock-gate enable slack at SS
     - about -215 ps (signoff-1)
     - -90.9 ps
   * - Worst clock-tree slew at SS, register clock pins at TT
     - 297.4 ps, 170.2 ps (signoff-1)
     - 219.1 ps, 82.4 ps
   * - SRAM advance at FF, least
     - 56.3 ps (signoff-1)
     - 77.4 ps

The hold figures are what changed most. The scan reorder and the gate copies leave 9,217 hold
buffers where 16,158 were not enough, and hold is met at the tree stage except for 6.6 ps.

What is still wrong
-------------------

The register spread grew. The tree builder puts the gate copies on ``clk_core`` and the ungated
registers on ``clk_core_regs``, then balances the two by adding four delay buffers at the root of
the register tree (``delaybuf_122`` to ``delaybuf_125``, 100 ps at SS). The gate copies are
clocked at about 345 ps at SS and the registers at about 500 to 560 ps. A gate enable launched by
a register, or by an input port whose budget is counted from the register mean, therefore still
loses about 150 ps before the gate's 65 ps setup. The worst gate path at the tree stage::

    Startpoint: wm1_wready (input port clocked by clk_core)
    Endpoint: master[1].write_master.w_hold_gate.gate_copy5
      1287.6 ^ master[1].write_master.w_hold_gate.gate_copy5/CLK (ICGx1_ASAP7_75t_R)
       -65.4   library setup time
       -90.9   slack (VIOLATED)

The SRAM advance is too large on the write side. At SS the least advance is 122.0 ps and the mean
148.7 ps, against the 85 ps that the specification plans, because the tap nets come in steps of a
buffer and each macro hangs on a BUFx4 at the end of a long wire (100 ps of slew at its input). The
staging SRAM addresses then miss by up to 99.7 ps. Their paths also carry the select of the
address mux from one register (``send_plan``) through a chain of six BUFx2 with ten loads each,
about 350 ps between the register and the mux.

Thirteen leaf buffers under one net (``clkbuf_leaf_156`` to ``clkbuf_leaf_172``) see 219 ps of
slew, and the register clock pins reach 82.4 ps at TT, so the slew limit is still missed.

Next fixes, in this order: let the gate copies join the register tree at the registers' level (or
pass their clock pins to the builder as sinks with an insertion offset) instead of delaying the
register tree; set each SRAM's advance to its window with a delay step after the tap; split the
overloaded leaf net; duplicate ``send_plan`` for the address mux.

The clock-tree picture is ``runs/wpe_clock_tree.png`` (``make tree-picture``). Each register is
a dot coloured by its arrival at SS, from 80 ps before the median (blue) to 80 ps after it (red),
buffers are dark red squares, gate copies blue squares, and each line joins a buffer or gate to
its driver, coloured by level. The late red group in the west holds the status counters of the
register file (``registers.plane_counters``), and the blue group at the clock pins is ``clk_ring``.
