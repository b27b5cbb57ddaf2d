Hold and electrical ECO on the routed database
=============================================

The ECO stage (``make eco``, ``flow/eco/eco.tcl``) reads ``6_route.odb``, extracts it, repairs
slew, capacitance and fanout, repairs hold at SS and FF with BUFx2 alone, legalizes only the new
and resized cells, takes the wires off every net whose pins changed, and routes those nets again.
Its first run, eco-1, on route-2 of commit 6aee2bc with 12 threads, crashed in detailed routing.
The closing run signoff-2 therefore reads ``6_route.odb`` directly, as before, and its hold
figures are without the ECO.

What ran
--------

On the extracted routing, before any change::

    before: setup_wns_ss_ps -230.5 setup_tns_ss_ps -138623.9 hold_wns_ss_ps -77.3
    hold_tns_ss_ps -52552.2 hold_wns_ff_ps -96.3 hold_tns_ff_ps -11033.1, electrical misses 1908

``repair_design`` found 532 slew violations, resized 236 cells and put 721 buffers on 523 nets.
Hold repair found 3,253 endpoints and met them with 3,882 buffers (5.0 ps at the end, on
estimated wires for the changed nets). The stage then took the wires off 8,716 nets, and the
incremental global route rerouted 8,237 of them with no overflow.

Detailed routing did not work as an incremental route. Track assignment covered the whole design
(764,077 vertical wires), the first iteration reached 37 GB, and the router printed 28,727 lines
of ``pin not visited``, about 22,000 of them for nets that the stage had not touched. After 15
minutes it reported 21,836 connectivity breaks and stopped with a segmentation fault::

    Error: cmpl_data[16] 2 pin not visited #guides = 18
    Error: checkConnectivity break, net _000012_
    make: *** [flow/pnr.mk:84: build/pnr/6_eco.odb] Error 139

The fallback for DRT-1231 (route again with every wire removed) did not apply, because the
router crashed and did not return an error.

Diagnosis and next run
----------------------

The untouched nets' guides do not reach their pins, so the router cannot use the routing it
reads. Legalization did not move the untouched cells, which were all ``PLACED`` and were locked
around it. To separate the router from the stage's edits, the same router ran on the unchanged
``6_route.odb`` in a session of its own (12 threads, stopped by hand at 40% of the first
iteration). It also assigned tracks for the whole design, so the router reroutes every net from
its guides either way, but it reported no unvisited pin and no violation, where the ECO's
database had 2,624,754 violations at 30%::

    unchanged 6_route.odb:   Completing 40% with 0 violations.
    ECO database (eco-1):    Completing 30% with 2624754 violations.

So the stage's own edits break the database, not the router's reading of an earlier routing.
The edits between the two are the net renames, ``repair_design``, hold repair, ``global_connect``,
the locked legalization, the wire removal and the incremental global route. The next run will
apply them one at a time on a copy and route after each, starting with the renames and the
incremental global route, which touch nets that no repair changed.

Until the stage routes clean, hold stays open at the figures above, and ``make signoff`` does not
run it.
