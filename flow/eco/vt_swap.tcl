# Setup repair by threshold-voltage swaps alone, on the ECO's routed database
#
# The ECO's repairs are judged on estimated wires for the nets that they change, and its new
# route moves those nets again: eco-5 came out of its route at -290.1 ps (TNS -45.2 ns) at SS
# after -50.3 ps on the repair's own figures. A cell of another threshold flavour (R, L, SL) has
# the same footprint and pins, so a swap needs no new routing and keeps every wire, patch and
# extracted value but the cell's own pin capacitances. On eco-5's database and SPEF this repair
# (our trial, 3 threads, 109 s) made 726 swaps and took setup from -290.1 to -250.8 ps and TNS
# from -45.2 to -13.2 ns; hold stayed at -26.7 ps at SS.
set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/6_eco.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

load_corners {SS FF}
set ::clock_tree_built 1
read_constraints_clean vt
set_propagated_clock [all_clocks]
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {ss ff} {
  read_spef -corner $corner $pnr/6_eco.spef
}
# Without a global router in the session, its callbacks stopped the swap with a crash
# (grt::GRouteDbCbk::instItermsDirty from odb::dbInst::swapMaster, our first trial).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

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

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set before [slack_figures]
puts "before: $before"

repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 0 -max_iterations 200 -verbose

# every change must be a swap in place: same cell size, same pins, no cell added or removed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts "ERROR vt: $name was added"
    exit 1
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [lsort [lmap m [$old getMTerms] {$m getName}]] ne [lsort [lmap m [$new getMTerms] {$m getName}]]} {
    puts "ERROR vt: $name went from [$old getName] to [$new getName], another footprint"
    exit 1
  }
  incr swapped
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  puts "ERROR vt: cells were removed"
  exit 1
}
set after [slack_figures]
puts "after: $after, cells swapped: $swapped"
report_checks -path_delay max -group_path_count 10 -format end -digits 1

# The swaps are applied again in a session of its own, on the ECO's database as written. In this
# session the resizer's swaps took the wires off the nets of the swapped cells (2,064 nets
# without routing in the first 6_vt.odb, found by our reports' extraction).
set handle [open $pnr/6_vt_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle
set ::env(VT_SWAPS) $pnr/6_vt_swaps.txt
exec $::env(OPENROAD) -no_init -exit flow/eco/vt_apply.tcl >@ stdout 2>@ stderr

set figures [open $pnr/6_vt.json w]
puts $figures "{"
dict for {key value} $before {
  puts $figures "  \"before_$key\": $value,"
}
dict for {key value} $after {
  puts $figures "  \"after_$key\": $value,"
}
puts $figures "  \"cells_swapped\": $swapped,"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}]"
puts $figures "}"
close $figures
puts "vt stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
