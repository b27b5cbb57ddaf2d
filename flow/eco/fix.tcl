# Repair on the extracted routing of the ECO, and a route of every signal net on the old guides
# of the nets that it leaves alone
#
# The ECO repairs setup, hold and slew with the nets that it changes on placement estimates, and
# its route then moves those nets: on signoff-11 it came out at -61.1 ps of setup at SS (after
# the vt stage), -16.8 ps of hold at FF on 123 endpoints and 137 pins over the slew limit at SS.
# This stage repairs the same three on the ECO's own extraction, where every net has its routed
# wire. The vt stage follows, on this stage's database and extraction.
#
# The route: a route of the changed nets alone on the kept wires of all others did not end clean
# on eco-15 (fix-5: 9,720 router violations after 10,978 s, nearly all between a new or rerouted
# net and a kept wire, M2 and M3 shorts and end-of-line keep-outs), and every route on eco-15's
# kept wires first stopped with DRT-1231 on a pin that nothing had touched (the scan enable of
# registers.plane_counters[1].drop_counters[3].drops_counter.count[12]). Every signal wire
# now comes off after the extraction, as in the ECO (flow/eco/eco.tcl): a full global route gives
# the global router the demand of every net, the changed nets get its guides, every other net gets
# back the guides that the ECO's route followed (save_guides and restore_guides in
# flow/eco/common.tcl), and the detailed router routes every signal net on the kept clock wires.
set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
source flow/eco/common.tcl
read_db $pnr/6_eco.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
# Nets that repair changes are timed on placement estimates until the extraction at the end:
# the ECO's extraction replaces the estimate on every net that it holds (load_routed_timing).
# (Without the estimate, our trial on signoff-11's database timed repair's new nets by
# wire-load models, EST-0027.)
load_routed_timing fix $pnr/6_eco.spef
take_snapshot
set before [slack_figures]
set electrical_before [electrical_misses]
puts "before: $before, electrical misses $electrical_before"

# nets over the slew limit on the routed wires that repair_design does not see (split_slew.tcl);
# their wires come off and the database is extracted again, with the changed nets on estimates.
# Tree nets over the clock split's margin are sized, not split, so that each keeps its loads and
# its routed wire stays a fair measure of it (split_slew.tcl gives the reason).
source flow/eco/vt_fix.tcl
source flow/cts/clock_wires.tcl
source flow/eco/split_clock.tcl
source flow/eco/split_slew.tcl
set tree_nets [lmap item [tree_slew_nets] {lindex $item 1}]
set slew_nets {}
foreach net [slew_violator_nets] {
  if {$net ni $tree_nets} {
    lappend slew_nets $net
  }
}
set slew_split [split_slew_nets $slew_nets]
if {$slew_split > 0} {
  take_off_changed_wires
  estimate_parasitics -placement
  extract_routing $pnr/6_fix_split.odb $pnr/6_fix_split.spef
  file delete $pnr/6_fix_split.odb
  puts "after the slew split: [slack_figures], electrical misses [electrical_misses]"
}

# Every signal wire comes off, and the global router takes the demand of every net and then
# follows the repairs (as in flow/eco/eco.tcl). Clock nets keep their wires unless a repair
# changes them. The wires' extraction stays with the timer, once the estimate has cleared the
# stale marks that taking the wires off leaves (flow/eco/eco.tcl gives the reason).
set spef_in_force [expr {$slew_split > 0 ? "$pnr/6_fix_split.spef" : "$pnr/6_eco.spef"}]

# Tree drivers over the margin, sized on the tree's routed wires ahead of the repairs, so that
# setup and hold repair see the mended tree. In fix-7 the mend followed the repairs and moved
# hold at FF from +5.0 to -1.1 ps and setup at SS from -24.1 to -28.5 ps on the repairs' own
# figures, which no repair then took back. A size keeps the net's pins, so its extracted values
# stay in force: the estimate and the extraction read after the global route below put them
# back on every net, and the check there compares against the figures taken here.
set tree_sized [repair_tree_slew [tree_slew_nets]]
set in_force [slack_figures]
puts "after the tree mend: $in_force"
set saved_guides [save_guides]
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "guides saved: [dict size $saved_guides] nets, signal wires taken off: $cleared"
# The changed nets take their layers with their resistance in view, as in the route stage
# (flow/route/route.tcl gives the reason).
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -resistance_aware -verbose
global_route -start_incremental -resistance_aware
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef_in_force
}
set reread [slack_figures]
puts "after the global route, on [file tail $spef_in_force]: $reread"
foreach key {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps} {
  if {abs([dict get $reread $key] - [dict get $in_force $key]) > 2.0 + 0.005 * abs([dict get $in_force $key])} {
    puts "ERROR fix: $key is [dict get $reread $key] after the global route, [dict get $in_force $key] on the extraction before it"
    exit 1
  }
}

# slew, capacitance and fanout, with a margin for the difference between estimate and route of
# the nets that the repair adds (on fix-2: 56 misses to 25)
repair_design -slew_margin 10 -cap_margin 10 -verbose
set after_design [slack_figures]
set electrical_design [electrical_misses]
puts "after repair_design: $after_design, electrical misses $electrical_design"

# setup, on the routed wires of every path's unchanged nets
# The margin is 15 ps: fix-7 repaired to a margin of 5 ps, and its route of every signal net then
# moved setup at SS by 25.3 ps (-28.5 to -53.8 ps) and TNS from -0.84 to -9.69 ns, endpoints that
# repair had left a few ps above the limit coming out below it.
set setup_seconds [repair_setup 15 100]
set after_setup [slack_figures]
puts "after setup repair: $after_setup"

# hold at both corners, BUFx2 alone
# The margin is 15 ps: fix-7 repaired hold at FF to +5.0 ps, and its route moved it by 10.6 ps
# (-1.1 to -11.7 ps after its tree mend), on port paths and scan inputs.
set hold_seconds [repair_hold 15 2]
set after_hold [slack_figures]
set electrical_hold [electrical_misses]
puts "after hold repair: $after_hold, electrical misses $electrical_hold"

lassign [legalize_changed] new_cells moved_cells
puts "cells added: $new_cells, resized or moved: $moved_cells"

set changed [changed_nets]
lassign [take_off_changed_wires] changed_count clock_cleared
puts "nets changed: $changed_count, clock wires taken off: $clock_cleared"
global_route -end_incremental -resistance_aware -verbose
lassign [restore_guides $saved_guides $changed] restored_nets restored_guides differed_nets
puts "guides restored: $restored_nets nets, $restored_guides guides; the global route had given $differed_nets of those nets other guides"

set routed [route_and_extract $pnr 6_fix]

set pairs {}
foreach {prefix figures} [list before $before tree $in_force repair $after_hold] {
  dict for {key value} $figures {
    lappend pairs ${prefix}_$key $value
  }
}
lappend pairs {*}[routed_pairs $routed] electrical_misses_before $electrical_before tree_drivers_sized $tree_sized slew_nets_split $slew_split \
  electrical_misses_repair $electrical_hold cells_added $new_cells cells_resized $moved_cells \
  nets_changed $changed_count signal_wires_taken_off $cleared guides_restored_nets $restored_nets guides_differed_nets $differed_nets setup_repair_seconds $setup_seconds hold_repair_seconds $hold_seconds \
  seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/6_fix.json $pairs

keep_routed_database $pnr 6_fix $routed
puts "fix stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
