# Repair of the ECO on the route stage's wires and its clock edits, and a route of every signal net
#
# Reads the database and extraction of the ECO's clock edits (flow/eco/eco_clock.tcl). The SDC is
# read after that extraction (load_routed_timing in flow/eco/common.tcl), so that its port
# budgets count from the register that sign-off takes. eco-15 read the SDC ahead of its first
# extraction, and signoff-15 found hold at FF -20.1 ps on 216 endpoints after it (worst
# ctx_data[106], an input port, to context_lookup.write_word[106]), where its repair had read
# +10.0 ps at FF.
set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/6_eco_clock.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

source flow/eco/common.tcl
load_routed_timing eco $pnr/6_eco_clock.spef
take_snapshot
# The clock edits' cells count as changed here, so that the repairs' legalization takes them too
# (their nets lost their wires in the clock session). Without this, eco-16's first run stopped at
# its placement check (DPL-0033): three SRAM delay stages overlapped their macros' clock buffers
# and six split tree buffers stood off the sites.
set handle [open $pnr/6_eco_clock_cells.txt]
set clock_cells [split [string trim [read $handle]] "\n"]
close $handle
foreach name $clock_cells {
  if {![dict exists $::masters $name]} {
    puts "ERROR eco: $name of the clock edits is not in the database"
    exit 1
  }
  dict unset ::masters $name
}
puts "cells of the clock edits, legalized with the repairs: [llength $clock_cells]"
set clock_edits [slack_figures]
puts "on the extraction of the clock edits: $clock_edits"

# Guides of the nets that repair leaves alone
# The wires have served their extraction: the SPEF values stay with the timer. Every signal wire
# comes off, and a global route with the route stage's settings gives the global router the
# demand of every net. The global router then follows the repairs below (-start_incremental) and
# routes the nets that they change against that demand (-end_incremental, ahead of the detailed
# route). A global route on a routed database routes no net (our trial on route-7: 0 nets, 0
# demand), so the wires come off first. Every net that the repairs leave alone then gets back the
# guides that the route stage's detailed route followed (save_guides and restore_guides in
# flow/eco/common.tcl give the reason). On eco-6 a full global route after the repairs had given
# untouched nets long detours: on the worst path of signoff-7 (coverage.held_id[18] to
# completion.pending[99]) net _008590_ went from 39 guides over 119.7 um in route-7 to 149 over
# 355.1 um, and from 12.7 to 34.7 fF, through the cells that repair had added near the context SRAM.
#
# Clock nets that the clock edits left alone keep their wires and their guides: they are
# not routed again. On signoff-11 the route of every net, clock nets included, took the least
# SRAM clock advance at FF from 53.0 ps on route-12's extraction to 43.7 ps (plane[2].ingress.
# staging_odd, below the 45 ps floor), and the worst slew inside the clk_core tree at TT from
# 58.3 to 81.3 ps (clkbuf_1_0_0_clk_core/A, over the 60 ps limit); our clock and slew reports
# on route-12's database and its own extraction read every corner within the limits.
set saved_guides [save_guides]
puts "guides saved: [dict size $saved_guides] nets"
set cleared 0
set clock_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "wires taken off ahead of the global route: $cleared, clock nets that keep their wires: $clock_kept"
# The changed nets take their layers with their resistance in view, as in the route stage
# (flow/route/route.tcl gives the reason).
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -resistance_aware -verbose
global_route -start_incremental -resistance_aware
# Taking the wires off marks every net's parasitics stale, and the next repair would then time
# every net on placement estimates (our first trial of this stage on route-7: 10 setup endpoints
# left for repair where the extraction had shown 383, hold at -76.0 ps at SS). An estimate
# clears the marks, and the extraction of the clock edits then takes the place of the estimates
# again, so that repair sees extracted values on every net that it has not changed.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $pnr/6_eco_clock.spef
}
set reread [slack_figures]
puts "after the global route, on the extraction of the clock edits: $reread"
# (a check on the three figures, with 2 ps and 0.5% of room for the order of the timer's sums)
foreach key {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps} {
  if {abs([dict get $reread $key] - [dict get $clock_edits $key]) > 2.0 + 0.005 * abs([dict get $clock_edits $key])} {
    puts "ERROR eco: $key is [dict get $reread $key] after the global route, [dict get $clock_edits $key] on the extraction before it"
    exit 1
  }
}

# a buffer at each port (flow/common/ports.tcl), for a database placed without them
source flow/common/ports.tcl
buffer_ports eco_port_buffer_

# Nets that repair changes lose their SPEF values and are timed on estimates until the new
# extraction, which makes hold repair slightly pessimistic and the setup check slightly
# optimistic. Those nets are routed again below, and a new wire can differ from the estimate:
# on eco-3 a fanout-2 net of an AO21x1 (plane[2].ingress, 31 um to its loads) met the slew limit
# on route-4's wires and came out at 33.3 fF and 536 ps after a new route, which made the worst
# setup endpoint (-224.5 ps). Slew and capacitance are therefore repaired with a margin of 20%.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# setup on the extracted parasitics, bounded as at the tree stage
# Routing moved the worst setup path from -61.0 ps at the tree stage to -83.7 ps at global route
# on route-4, most of it on long data wires that only the routed database shows. Repair here
# resizes and buffers with those wires in force; hold repair follows, since setup repair can
# shorten paths.
# The margin of 10 ps covers the same change of wires on the paths that repair leaves nearest
# the limit.
set setup_seconds [repair_setup 10 200]
set repaired [slack_figures]
puts "after setup repair: $repaired"

# hold at both corners, with BUFx2 alone as at the tree stage
# On signoff-1's tree hold repair inserted about 2,800 buffers a minute.
# The margin is 10 ps. At 20 ps (signoff-11, on route-12) repair stopped at the cap, 16,543
# buffers, at -12.5 ps on its estimates; at 10 ps (eco-13, the same database, our trial up to
# legalization) it inserted 2,467 and reached +10.0 ps at FF. What the route then leaves goes to
# the repair stage on the extracted wires (flow/eco/fix.tcl): eco-9 had come out of its route
# at -9.6 ps at FF on 37 endpoints from the same margin.
set hold_seconds [repair_hold 10 10]
set after_hold [slack_figures]
puts "after hold repair: $after_hold, electrical misses [electrical_misses]"

# Hold buffers load the nets that they are inserted on, and the first repair_design did not see
# them: on eco-13 13 pins were over their limits after hold repair, and a second repair_design
# with the same margins cleared them with 11 buffers.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# legalize new, resized and moved cells only
lassign [legalize_changed] new_cells moved_cells
puts "cells added: $new_cells, resized or moved: $moved_cells"

# global route of the changed nets, detailed route of every signal net
# The changed nets get guides from the incremental global route that began above. eco-5 had
# kept the route stage's guides as well, but gave the changed nets guides from an incremental
# global route that saw none of the other nets (its demand was the 7,464 nets it routed, 5.26%
# of the resources): setup came out at -290.1 ps and -45.2 ns at SS. eco-6 gave every net new
# guides from a full global route after the repairs: -294.3 ps and -80.8 ns. A timing-driven full
# global route (-critical_nets_percentage 5) of cts-11's database, the route stage's, read
# -340.9 ps and -121.1 ns at SS on its guides, against -140.8 ps and -48.2 ns without (our
# trial, one thread), so it is not used.
#
# The detailed route then routes every signal net along its guides, on the kept clock wires. A
# route of the changed nets alone on the kept wires of every net did not end in our trials: on
# route-5 (8 threads, the wires of 668 nets taken off) the router stopped with DRT-1231 at 40% of
# its first iteration on an untouched scan-enable pin (plane[2].ingress.buffer_data[604]$_DFF_P_/SE),
# and, with the 258 scan-enable nets' wires taken off as well, in its third iteration on an
# untouched scan input (plane[3].ingress.buffer_data[607]$_DFF_P_/SI) after 3,738 and 169
# violations. route_on_kept_wires (flow/eco/common.tcl) takes the wire off the net of such a pin
# and routes again.
# (eco-1 had found 2.6 million violations on the kept wires: that stage had extracted in its
# own session first, which took the patches off every wire.)
set changed [changed_nets]
set changed_count [dict size $changed]
global_route -end_incremental -resistance_aware
puts "nets changed: $changed_count, wires taken off: $cleared"
lassign [restore_guides $saved_guides $changed] restored_nets restored_guides differed_nets
puts "guides restored: $restored_nets nets, $restored_guides guides; the global route had given $differed_nets of those nets other guides"

set routed [route_and_extract $pnr 6_eco]

# the clock session's figures first (flow/eco/eco_clock.tcl)
package require json
set handle [open $pnr/6_eco_clock.json]
set clock_session [json::json2dict [read $handle]]
close $handle
set pairs {}
dict for {key value} $clock_session {
  if {[string match before_* $key] || $key eq "electrical_misses_before"} {
    lappend pairs $key $value
  } elseif {$key eq "seconds"} {
    lappend pairs clock_session_seconds $value
  }
}
dict for {key value} $clock_edits {
  lappend pairs clock_edits_$key $value
}
dict for {key value} $after_hold {
  lappend pairs repair_$key $value
}
lappend pairs {*}[routed_pairs $routed] guides_restored_nets $restored_nets guides_differed_nets $differed_nets \
  cells_added $new_cells cells_resized $moved_cells nets_changed $changed_count nets_rerouted $cleared \
  clock_nets_kept $clock_kept setup_repair_seconds $setup_seconds hold_repair_seconds $hold_seconds \
  seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/6_eco.json $pairs

keep_routed_database $pnr 6_eco $routed
puts "eco stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
