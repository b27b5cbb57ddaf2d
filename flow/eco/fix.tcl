# Repair on the extracted routing of the ECO, and a route of the nets that it changes alone
#
# The ECO repairs setup, hold and slew with the nets that it changes on placement estimates, and
# its route then moves those nets: on signoff-11 it came out at -61.1 ps of setup at SS (after
# the vt stage), -16.8 ps of hold at FF on 123 endpoints and 137 pins over the slew limit at SS.
# This stage repairs the same three on the ECO's own extraction, where every net has its routed
# wire, and routes the nets that it changes on the kept wires of all others, so that no
# untouched net moves. The vt stage follows, on this stage's database and extraction.
set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
source flow/eco/common.tcl
read_db $pnr/6_eco.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
load_routed_timing fix
# Nets that repair changes are timed on placement estimates until the extraction at the end: an
# estimate of every net comes first and the ECO's extraction then replaces it on every net that
# it holds. (Without the estimate, our trial on signoff-11's database timed repair's new nets by
# wire-load models, EST-0027.)
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $pnr/6_eco.spef
}
take_snapshot
set before [slack_figures]
set electrical_before [electrical_misses]
puts "before: $before, electrical misses $electrical_before"

# The global router follows the repairs from here and gives the nets that they change guides at
# the end. It sees no demand of the routed nets (a global route on a routed database routes no
# net), so those guides are short and the detailed router makes room among the kept wires.
global_route -start_incremental

# slew, capacitance and fanout, with a margin for the difference between estimate and route of
# the nets that the repair adds. On fix-2 it took the misses from 56 to 25; the 24 pins left after
# the route and the vt stage (8 at SS, 24 at FF) are all on two scan-enable nets of clock-gate
# copies whose drivers are BUFx16f at SL already and which this repair left as they were
# (load_slew7853, 39 pins and 35.5 fF of wire, 339.3 ps at SS against 320 ps; wire15914).
repair_design -slew_margin 10 -cap_margin 10 -verbose
set after_design [slack_figures]
set electrical_design [electrical_misses]
puts "after repair_design: $after_design, electrical misses $electrical_design"

# setup, on the routed wires of every path's unchanged nets
set setup_seconds [repair_setup 5 100]
set after_setup [slack_figures]
puts "after setup repair: $after_setup"

# hold at both corners, BUFx2 alone, with a margin of 5 ps for sign-off's own extraction
set hold_seconds [repair_hold 5 2]
set after_hold [slack_figures]
set electrical_hold [electrical_misses]
puts "after hold repair: $after_hold, electrical misses $electrical_hold"

lassign [legalize_changed] new_cells moved_cells
puts "cells added: $new_cells, resized or moved: $moved_cells"

lassign [take_off_changed_wires] changed_count cleared
puts "nets changed: $changed_count, wires taken off: $cleared"
global_route -end_incremental -verbose

set routed [route_and_extract $pnr 6_fix]

set pairs {}
foreach {prefix figures} [list before $before repair $after_hold] {
  dict for {key value} $figures {
    lappend pairs ${prefix}_$key $value
  }
}
lappend pairs {*}[routed_pairs $routed] electrical_misses_before $electrical_before \
  electrical_misses_repair $electrical_hold cells_added $new_cells cells_resized $moved_cells \
  nets_changed $changed_count setup_repair_seconds $setup_seconds hold_repair_seconds $hold_seconds \
  seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/6_fix.json $pairs

keep_routed_database $pnr 6_fix $routed
puts "fix stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
