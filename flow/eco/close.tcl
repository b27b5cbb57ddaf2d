# Last setup and hold repair on the vt stage's routed database, routed on the kept wires
#
# The repair stage routes every signal net again, and that route alone moved setup at SS by
# 25.3 ps and hold at FF by 10.6 ps in fix-7. This stage changes only the cells on the paths that
# are still short after the vt stage's swaps, and routes only the nets that it changes, on the
# kept wires of every other net, so that the rest of the layout keeps its extracted timing. A pin
# that the router cannot reach takes its net's wire off (route_on_kept_wires, flow/eco/common.tcl).
set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/6_vt.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# the vt stage's swaps keep every wire, so the repair stage's extraction holds for every net
source flow/eco/common.tcl
load_routed_timing close $pnr/6_fix.spef
take_snapshot
set before [slack_figures]
set electrical_before [electrical_misses]
puts "before: $before, electrical misses $electrical_before"

# A global route on a routed database routes no net and has no demand: the nets that repair
# changes get guides of their own, and the detailed router makes room among the kept wires.
global_route -start_incremental -resistance_aware

# setup, then hold, each bounded so that few nets change
set close_setup_margin 5
set close_setup_iterations 60
set setup_seconds [repair_setup $close_setup_margin $close_setup_iterations]
set after_setup [slack_figures]
puts "after setup repair: $after_setup"

set hold_seconds [repair_hold 5 1]
set after_hold [slack_figures]
set electrical_repair [electrical_misses]
puts "after hold repair: $after_hold, electrical misses $electrical_repair"

lassign [legalize_changed] new_cells moved_cells
puts "cells added: $new_cells, resized or moved: $moved_cells"
lassign [take_off_changed_wires] changed_count cleared
puts "nets changed: $changed_count, wires taken off: $cleared"
global_route -end_incremental -resistance_aware -verbose

set routed [route_and_extract $pnr 6_close]

set pairs {}
foreach {prefix figures} [list before $before repair $after_hold] {
  dict for {key value} $figures {
    lappend pairs ${prefix}_$key $value
  }
}
lappend pairs {*}[routed_pairs $routed] electrical_misses_before $electrical_before electrical_misses_repair $electrical_repair \
  cells_added $new_cells cells_resized $moved_cells nets_changed $changed_count wires_taken_off $cleared \
  setup_repair_seconds $setup_seconds hold_repair_seconds $hold_seconds \
  seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/6_close.json $pairs

keep_routed_database $pnr 6_close $routed
puts "close stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
