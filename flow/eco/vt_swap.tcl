# Setup, slew and hold repair by threshold-voltage swaps alone, on the ECO's routed database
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
read_db $pnr/$::env(VT_FROM).odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

source flow/eco/common.tcl
load_routed_timing vt $pnr/$::env(VT_FROM).spef
# Without a global router in the session, its callbacks stopped the swap with a crash
# (grt::GRouteDbCbk::instItermsDirty from odb::dbInst::swapMaster, our first trial).
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set before [slack_figures]
puts "before: $before"

# The swap move takes a cell to any cell of its Liberty footprint, and the flop sizes share one:
# on fix-2's database it took coverage.held_id[19]$_DFFE_PP_ from SDFHx3_ASAP7_75t_L to
# SDFHx4_ASAP7_75t_R, a wider cell, and the stage stopped on its footprint check below. A swap
# to a cell of another size is undone (vt_restore in flow/eco/vt_fix.tcl), the cells of that size
# are barred, and the swaps run again, up to three rounds, ahead of the slew and hold swaps. (With
# the swap undone and no second round, vt-11 read -1.1 ps at SS on one endpoint after +0.5 ps.)
source flow/eco/vt_fix.tcl
set resized_back 0
set size_barred {}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 0 -max_iterations 200 -verbose
  set undone 0
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [$inst getMaster]
    if {$old ne $new && ([$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight])} {
      puts "vt: [$inst getName] went from [$old getName] to [$new getName], another size, and goes back"
      vt_restore [$inst getName] [$old getName]
      # every flavour of the wider cell
      regsub {_(R|L|SL)$} [$new getName] {_*} pattern
      foreach cell [get_lib_cells -quiet */$pattern] {
        if {![get_property $cell dont_use]} {
          lappend size_barred $cell
          set_dont_use $cell
        }
      }
      incr undone
    }
  }
  incr resized_back $undone
  set after_setup [slack_figures]
  puts "after the setup swaps, round $round, $undone swaps to another size undone: $after_setup"
  if {$undone == 0} {
    break
  }
}
if {[llength $size_barred] > 0} {
  unset_dont_use $size_barred
}

# slew, then hold, by swaps as well (flow/eco/vt_fix.tcl)
# signoff-10 came out of this stage with 66 pins over the slew limit at SS (worst _135531_/A,
# 381.3 ps, on a net driven by context_lookup.ctxw_epoch, a flop at L) and hold at FF -4.8 ps on
# 5 endpoints (master[3].write_master.awlen[2] to master[3].write_master.w_spare_strb[6]/SI
# through one BUFx2 at R, a hop across clock branches). The hold target of 2 ps leaves room for
# sign-off's own extraction; the setup floor of 20 ps keeps a slowed cell off the paths near the
# limit at SS.
set vt_hold_target 2.0
set vt_setup_floor 20.0
set slew_misses_before [llength [vt_slew_violators]]
lassign [vt_repair_slew $vt_hold_target] slew_swaps slew_undone slew_kept
set slew_misses_after [llength [vt_slew_violators]]
puts "slew: $slew_misses_before pins over before, $slew_swaps drivers swapped, $slew_undone swaps undone, $slew_misses_after pins over after"
lassign [vt_repair_hold $vt_hold_target $vt_setup_floor] hold_swaps hold_missed
puts "hold: $hold_swaps swaps, [llength $hold_missed] endpoints left under $vt_hold_target ps: [lrange $hold_missed 0 19]"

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
# (slack_figures computes every delay again first: see flow/eco/common.tcl)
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
puts $figures "  \"slew_misses_before\": $slew_misses_before,"
puts $figures "  \"slew_misses_after\": $slew_misses_after,"
puts $figures "  \"slew_swaps\": $slew_swaps,"
puts $figures "  \"setup_swaps_to_another_size_undone\": $resized_back,"
puts $figures "  \"hold_swaps\": $hold_swaps,"
puts $figures "  \"hold_endpoints_left\": [llength $hold_missed],"
puts $figures "  \"cells_swapped\": $swapped,"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}]"
puts $figures "}"
close $figures
puts "vt stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
