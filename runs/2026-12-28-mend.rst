Mending eco-15's router violation
=================================

eco-15 (the ECO stage on route-13, in the clone of 5d4ea5e, see 2026-12-28-ring-record-slew)
stopped on its own check with one router violation after a route of 6,318 s:

::

    violation type: Metal Spacing
        srcs: inst:context_lookup.context_memory.memory net:net7560
        bbox = (136.3840, 190.2600) - (136.3990, 190.2780) on Layer M2

``net7560`` joins two long-wire buffers, ``wire7560`` (its driver, at x 134.2 um, y 226.3 um,
above the context SRAM) and ``wire7559`` (at x 139.7 um, y 176.6 um, east of it). Its global
route runs on M3 down the column of global-route cells from x 136.23 to 136.80 um, which the
SRAM's east edge (x 136.384 um) cuts, and from y 198.4 to 226.9 um over the SRAM itself
(x 134.52 to 135.09 um).

The ECO and repair stages now end in a mend (``flow/eco/mend.tcl``, 3492642 and later): when a
stage's route leaves router violations, the stage's failed database is read again, the nets that
the violations name lose their wires and the route runs again on the kept wires of all others,
for up to three rounds. ``make`` goes on from a failed database that is newer than its stage's
stamp, so the 2.5 hours of the ECO are not run again. ``make mend-fail`` shows the mend stopping
on a report whose violation names no net and on one that names a net the database does not hold
(16 s on route-13's database).

We ran ``make signoff SIGNOFF_ARGS=--record`` in the clone of 5d4ea5e (build folder kept up to
eco-15; every stamp up to the ECO's unchanged), pulled to each commit below. Each route is on 12
threads. The first route of each mend stopped once with DRT-1231 on the scan enable of
``registers.plane_counters[1].drop_counters[3].drops_counter.count[12]`` (``net7643``), as
fix-4's route had, and went on after that net's wire came off.

.. list-table::
   :header-rows: 1

   * - Mend
     - Commit
     - What it changes in the nets it takes off
     - Round 1
     - Outcome
   * - mend-1
     - 3492642
     - wire off, guides kept
     - 3,413 s; 2 violations, M3 shorts of ``net7560`` against
       ``context_lookup.stage_word[380]`` and ``net8194`` at x 136.764 um, unchanged through 64
       iterations
     - stopped at the start of round 2
   * - mend-2
     - 5a67aae
     - guides two global-route cells (1.14 um) wider on every side
     - 3,297 s; 27 violations against 10 other nets, 11 of them shorts, most on M3 at x 135.864
       um, at the SRAM's pins (y 203.4 to 223.4 um, one every 4 um), unchanged through 60
       iterations
     - stopped at the start of round 2
   * - mend-3
     - 31af1be
     - guides wider as in mend-2 and copied to the two routing layers above their own (up to M7)
     - 3,705 s; 32 violations (10 shorts, 8 cut spacing, 14 end-of-line and spacing), the same
       M3 shorts at x 135.864 um as mend-2 and others on M4 and M5 at x 137.5 um, unchanged
       through the last iterations
     - round 2 (2,803 s), with the ten nets of those violations taken off and widened as well:
       the same 32 violations, the report equal line for line; stopped in round 3
   * - mend-4
     - 4d86134
     - guides wider as in mend-2 and moved two layers up (M3 to M5, M2 to M4, M4 to M6, M5 to M7),
       with only their parts within two cells of a pin left on their own layer and the next
     - 3,300 s; 6 violations, all of ``net7560`` on M5 and V4 at x 137.568 um (y 183.5, 187.5
       and 191.5 um): 3 shorts against ``net8230`` and ``net6827`` and 3 cut-spacing markers; the
       M3 shorts of mend-2 and mend-3 are gone
     - round 2 (those three nets taken off, widened and lifted again), 2,313 s: 6 violations
       again; round 3 was routing at this landing, no outcome

Our reading of them, not checked further: the router does not leave a layer that its guides
allow. With M3 in ``net7560``'s guides it ran the net down M3, either above the SRAM's east end,
where the markers lie on other nets' M3 and V3 shapes every 4 um (y 203.4 to 223.4 um), or in the
tracks east of the SRAM's edge, and shorted there rather than detour; taking the other nets off
as well gave them back the same wires. mend-4 is the first that takes M3 out of the net's guides
between its pins.

The first route of each mend began with pin access (12 to 15 minutes) and stopped once on the
same DRT-1231 pin, which route_on_kept_wires takes off before it routes again; mend-3's second
round did not stop. A round cost 47 to 62 minutes on 12 threads for one to ten nets. Why that
pin has no access point beside its kept wire was not found (its flop, an SDFHx1 turned R180,
abuts another SDFHx1 mirrored in x).

Not run
-------

The repair stage (fix), the vt and final stages and the sign-off of this pass did not run in this
session; no figure here has a sign-off verdict. The mend's figures (``6_eco_mend.json``) and the
ECO's after its mend are those of the route and extraction only.
