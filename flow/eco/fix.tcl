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

load_corners {SS FF}
set ::clock_tree_built 1
read_constraints_clean fix
set_propagated_clock [all_clocks]
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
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
# the nets that the repair adds
repair_design -slew_margin 10 -cap_margin 10 -verbose
set after_design [slack_figures]
set electrical_design [electrical_misses]
puts "after repair_design: $after_design, electrical misses $electrical_design"

# setup, on the routed wires of every path's unchanged nets
set setup_start [clock seconds]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 5 -max_iterations 100 -verbose
set setup_seconds [expr {[clock seconds] - $setup_start}]
set after_setup [slack_figures]
puts "after setup repair: $after_setup"

# hold at both corners, BUFx2 alone, with a margin of 5 ps for sign-off's own extraction
bar_hold_buffers
set hold_start [clock seconds]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose} message]} {
  puts "hold repair stopped: $message"
}
set hold_seconds [expr {[clock seconds] - $hold_start}]
free_hold_buffers
set after_hold [slack_figures]
set electrical_hold [electrical_misses]
puts "after hold repair: $after_hold, electrical misses $electrical_hold"

lassign [legalize_changed] new_cells moved_cells
puts "cells added: $new_cells, resized or moved: $moved_cells"

lassign [take_off_changed_wires] changed_count cleared
puts "nets changed: $changed_count, wires taken off: $cleared"
global_route -end_incremental -verbose

set drt_start [clock seconds]
lassign [route_on_kept_wires $pnr/6_fix_drc.rpt 12] route_attempts access_nets
set drt_seconds [expr {[clock seconds] - $drt_start}]
set router_violations [router_violations $pnr/6_fix_drc.rpt]
set unrouted [unrouted_nets]
puts "unrouted signal nets: $unrouted, router violations: $router_violations, route attempts: $route_attempts, nets taken off for pin access: $access_nets"

extract_routing $pnr/6_fix_routed.odb $pnr/6_fix.spef
set after [slack_figures]
set electrical_after [electrical_misses]
puts "after: $after, electrical misses $electrical_after"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1

set pairs {}
foreach {prefix figures} [list before $before repair $after_hold after $after] {
  dict for {key value} $figures {
    lappend pairs ${prefix}_$key $value
  }
}
lappend pairs electrical_misses_before $electrical_before electrical_misses_repair $electrical_hold \
  electrical_misses_after $electrical_after cells_added $new_cells cells_resized $moved_cells \
  nets_changed $changed_count route_attempts $route_attempts nets_off_for_pin_access [llength $access_nets] \
  router_violations $router_violations unrouted_nets $unrouted setup_repair_seconds $setup_seconds \
  hold_repair_seconds $hold_seconds detailed_route_seconds $drt_seconds \
  seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/6_fix.json $pairs

# The routed database was written ahead of its extraction.
if {$unrouted > 0 || $router_violations > 0} {
  file rename -force $pnr/6_fix_routed.odb $pnr/6_fix_failed.odb
  puts "ERROR fix: $unrouted nets without wires, $router_violations router violations"
  exit 1
}
file rename -force $pnr/6_fix_routed.odb $pnr/6_fix.odb
puts "fix stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
