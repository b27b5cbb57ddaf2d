set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/6_route.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Placement names each scan_en fanout buffer and its output net alike, and the SPEF reader then
# takes the net's nodes for pins of the buffer (STA-1652), so those nets get a suffix here.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

load_corners {SS FF}
set ::clock_tree_built 1
read_constraints_clean eco
set_propagated_clock [all_clocks]
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit's extraction rules hold one process corner, so both corners read the same SPEF. The
# database is written and extracted in a session of its own (flow/eco/extract.tcl), since an
# extraction in this session would take the router's patch shapes off every wire.
proc extract_routing {odb spef} {
  write_db $odb
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD) -no_init -exit flow/eco/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc slack_figures {} {
  set figures {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures ${check}_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
      dict set figures ${check}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  return $figures
}

proc electrical_misses {} {
  tee -variable log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)} $log]
}

# snapshot of cells and connections
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pin_sets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pin_sets [$net getName] [net_pins $net]
  }
}

# nets changed since the snapshot: new nets, nets whose pins differ, and the nets of new,
# resized or moved cells
proc changed_nets {} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::net_pin_sets $name] || [dict get $::net_pin_sets $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Extraction writes a net whose driver has moved off its wires with an empty *CONN section,
# which the SPEF reader rejects, and a net whose pins have changed does not match its old
# wires, so changed nets lose their wires ahead of each extraction and are timed without them
# until the next.
proc take_off_changed_wires {} {
  set block [ord::get_db_block]
  set changed [changed_nets]
  set cleared 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return [list [dict size $changed] $cleared]
}

# SRAM clock buffers
# At the tree stage of cts-4 the SRAM clock pins were the worst of the tree: 241 ps at SS on the
# input of a BUFx4 at the end of a long tap wire. The tree stage now builds them as BUFx16f
# behind a tap buffer with repeaters; on a tree built before that, they become BUFx16f here.
# The clock-wire pass runs on the SRAM clock nets alone. On route-3 (eco-2), run on the whole
# tree, it moved ten buffers of the routed tree and put repeaters on the old SRAM taps of the
# top nets, and clkbuf_1_0_0_clk_core then took 113.5 ps at FF: the gated tree came out about
# 100 ps later than the register tree, and hold at FF went from -54.5 to -102.5 ps.
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    $inst swapMaster $sram_buffer_master
  }
}
source flow/cts/clock_wires.tcl
repeat_clock_wires sram_clock_*

# The tree stage's SRAM delay stages go ahead of their macros' clock buffers
# (flow/cts/sram_stages.tcl) before the first extraction, so that the trim below measures the
# macros as they will be.
source flow/cts/sram_clock.tcl
source flow/cts/sram_stages.tcl
sram_stages_ahead
take_off_changed_wires
extract_routing $pnr/6_eco_before.odb $pnr/6_eco_before.spef
file delete $pnr/6_eco_before.odb
set before [slack_figures]
set electrical_before [electrical_misses]
puts "before: $before, electrical misses $electrical_before"

# SRAM advance on the routed clock wires
# The tree stage trims each macro's advance on estimated wires, and routed wires move the
# arrivals, so a macro still more than the target ahead at FF on the extracted parasitics gets
# further delay stages here, by the same procedure, and they go ahead of the macro's clock buffer
# as well. The procedure measures before it inserts, on the parasitics in force, and then
# estimates all nets from placement for its closing figures, so the database is extracted again
# after it; the stages' own nets are timed on placement estimates until the route.
#
# Tree nets whose buffer inputs are over 55 ps of slew on the extraction get a second driver
# (heavy_clock_nets and split_clock_nets in split_clock.tcl): on route-4's extracted wires that
# found 11 nets, worst 106.5 ps at SS on clknet_7_64__leaf_clk_core_regs. The split is made
# ahead of the trim's placement estimate and the second extraction: made after them, on nets
# that carried SPEF values, it left repair_design with EST-0104 (inconsistent parasitics state).
source flow/eco/split_clock.tcl
set heavy_clock [heavy_clock_nets]
split_clock_nets $heavy_clock
trim_sram_advance
sram_stages_ahead
estimate_parasitics -placement
sram_advance_after_stages
# The clock nets that the split, the trim and the turn changed lose their wires, and the
# database is extracted again, so that no net carries parasitics of pins it no longer has.
lassign [take_off_changed_wires] changed_count cleared_count
puts "clock edits: $changed_count nets changed since the routed database, wires taken off $cleared_count"
extract_routing $pnr/6_eco_clock.odb $pnr/6_eco_clock.spef
file delete $pnr/6_eco_clock.odb
set clock_edits [slack_figures]
puts "after the clock edits: $clock_edits"

# Guides of the nets that repair leaves alone
# The wires have served their extractions: the SPEF values stay with the timer. Every wire comes
# off, and a global route with the route stage's settings, on the route stage's placement but for
# the clock edits above, gives the other nets the guides that the route stage gave them. The
# global router then follows the repairs below (-start_incremental), and routes the nets that
# they change against the demand of all the others (-end_incremental, ahead of the detailed
# route). On eco-6 a full global route after the repairs had given untouched nets long detours:
# on the worst path of signoff-7 (coverage.held_id[18] to completion.pending[99]) net _008590_
# went from 39 guides over 119.7 um in route-7 to 149 over 355.1 um, and from 12.7 to 34.7 fF,
# through the cells that repair had added near the context SRAM. A global route on a routed
# database routes no net (our trial on route-7: 0 nets, 0 demand), so the wires come off first.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "wires taken off ahead of the global route: $cleared"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose
global_route -start_incremental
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
set setup_start [clock seconds]
# The margin of 10 ps covers the same change of wires on the paths that repair leaves nearest
# the limit.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 10 -max_iterations 200 -verbose
set setup_seconds [expr {[clock seconds] - $setup_start}]
set repaired [slack_figures]
puts "after setup repair: $repaired"

# hold at both corners, with BUFx2 alone as at the tree stage
set hold_barred {}
foreach cell [get_lib_cells -quiet {*/BUF* */INV* */HB*}] {
  if {![string match BUFx2_ASAP7_75t_R [get_name $cell]] && ![get_property $cell dont_use]} {
    lappend hold_barred $cell
  }
}
set_dont_use $hold_barred
set hold_start [clock seconds]
# The buffer cap ends repair with RSZ-0060, an error, and the stage goes on with what was
# inserted by then. On signoff-1's tree it inserted about 2,800 buffers a minute.
# The margin covers the route of every net below: eco-9 repaired hold to a margin of 10 ps on
# its estimates and came out of its route at -9.6 ps at FF on 37 endpoints (scan_in[0] to
# plane[0].ingress.lk_offset[3]/SI through two BUFx2, -10.5 ps at sign-off), so it is 20 ps.
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 10 -verbose} message]} {
  puts "hold repair stopped: $message"
}
set hold_seconds [expr {[clock seconds] - $hold_start}]
unset_dont_use $hold_barred

# legalize new, resized and moved cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set new_cells 0
foreach inst $changed {
  if {![dict exists $masters [$inst getName]]} {
    incr new_cells
  }
}
puts "cells added: $new_cells, resized or moved: [expr {[llength $changed] - $new_cells}]"

# global route of the changed nets, detailed route of every net
# The changed nets get guides from the incremental global route that began above. eco-5 had
# kept the route stage's guides as well, but gave the changed nets guides from an incremental
# global route that saw none of the other nets (its demand was the 7,464 nets it routed, 5.26%
# of the resources): setup came out at -290.1 ps and -45.2 ns at SS. eco-6 gave every net new
# guides from a full global route after the repairs: -294.3 ps and -80.8 ns. A timing-driven full
# global route (-critical_nets_percentage 5) of cts-11's database, the route stage's, read
# -340.9 ps and -121.1 ns at SS on its guides, against -140.8 ps and -48.2 ns without (our
# trial, one thread), so it is not used.
#
# The detailed route then routes every net along its guides. A route of the changed nets alone
# on the kept wires did not end in our trials: on route-5 (8 threads, the wires of 668 nets taken
# off) the router stopped with DRT-1231 at 40% of its first iteration on an untouched scan-enable
# pin (plane[2].ingress.buffer_data[604]$_DFF_P_/SE), and, with the 258 scan-enable nets' wires
# taken off as well, in its third iteration on an untouched scan input
# (plane[3].ingress.buffer_data[607]$_DFF_P_/SI) after 3,738 and 169 violations. A detailed route
# of route-7's own database, unchanged, stopped the same way in its first iteration, with and
# without -no_pin_access (plane[1].ingress.chunk_next[3][4]$_DFFE_PP_/SE at 70%, 8 threads).
# (eco-1 had found 2.6 million violations on the kept wires: that stage had extracted in its
# own session first, which took the patches off every wire.)
set changed_count [dict size [changed_nets]]
global_route -end_incremental
puts "nets changed: $changed_count, wires taken off: $cleared"

set drt_start [clock seconds]
detailed_route -output_drc $pnr/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set drt_seconds [expr {[clock seconds] - $drt_start}]
set handle [open $pnr/6_eco_drc.rpt]
set router_violations [regexp -all {violation type:} [read $handle]]
close $handle

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted signal nets: $unrouted, router violations: $router_violations"

# timing on the new wires
extract_routing $pnr/6_eco_routed.odb $pnr/6_eco.spef
set after [slack_figures]
set electrical_after [electrical_misses]
puts "after: $after, electrical misses $electrical_after"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1

set figures [open $pnr/6_eco.json w]
puts $figures "{"
dict for {key value} $before {
  puts $figures "  \"before_$key\": $value,"
}
dict for {key value} $after {
  puts $figures "  \"after_$key\": $value,"
}
puts $figures "  \"electrical_misses_before\": $electrical_before,"
puts $figures "  \"electrical_misses_after\": $electrical_after,"
puts $figures "  \"cells_added\": $new_cells,"
puts $figures "  \"cells_resized\": [expr {[llength $changed] - $new_cells}],"
puts $figures "  \"nets_changed\": $changed_count,"
puts $figures "  \"nets_rerouted\": $cleared,"
puts $figures "  \"router_violations\": $router_violations,"
puts $figures "  \"unrouted_nets\": $unrouted,"
puts $figures "  \"setup_repair_seconds\": $setup_seconds,"
puts $figures "  \"hold_repair_seconds\": $hold_seconds,"
puts $figures "  \"detailed_route_seconds\": $drt_seconds,"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}],"
puts $figures "  \"peak_memory_mb\": [peak_memory_mb]"
puts $figures "}"
close $figures

# The routed database was written ahead of its extraction.
if {$unrouted > 0 || $router_violations > 0} {
  file rename -force $pnr/6_eco_routed.odb $pnr/6_eco_failed.odb
  puts "ERROR eco: $unrouted nets without wires, $router_violations router violations"
  exit 1
}
file rename -force $pnr/6_eco_routed.odb $pnr/6_eco.odb
puts "eco stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
