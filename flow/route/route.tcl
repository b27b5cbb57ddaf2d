set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/5_cts.odb
set_thread_count $::env(THREADS)

load_corners {SS FF}
set ::clock_tree_built 1
read_constraints_clean route
set_propagated_clock [all_clocks]
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# global route
# Signals use M2 to M7 and the clock M4 to M7; M8 and M9 carry the supplies alone.
# The global router assigns layers with each net's resistance in view (-resistance_aware). On
# cts-26's database the plain global route read setup -252.0 ps at SS (TNS -71.2 ns) and hold
# -21.7 ps at FF on its own wires, where the placement estimate had read -34.3 ps: the worst path
# (context_lookup.ctxw_pred_id[2] to completion.waiting[142]) crossed net7412, a BUFx16f driving
# 32 loads about 60 um away, routed over 194 guides almost all on M2 and M3, and that net alone
# took about 250 ps. With -resistance_aware the same database read -39.0 ps (TNS -3.88 ns) and
# hold -7.6 ps at FF. (Our trials: each global route gave the same figures at one, three and
# twelve threads.)
source flow/eco/common.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -resistance_aware -verbose \
  -congestion_report_file $pnr/6_1_grt_congestion.rpt

# timing on global-route wires
# The estimate is written as SPEF (6_1_grt_ss.spef and 6_1_grt_ff.spef) so that the repairs
# below time every net that they leave alone on its global-route wire, and the nets that they
# change on placement estimates, as the ECO stages do on their extraction. Repairs timed on
# global-route parasitics directly route each changed net again at each step: in our trial on
# cts-26's database repair_design had not finished its first iteration after 20 minutes; on the
# SPEF it took 85 s and 1,254 electrical misses to 16.
estimate_parasitics -global_routing -spef_file $pnr/6_1_grt.spef
set global_route [slack_figures]
puts "on global-route wires: $global_route, electrical misses [electrical_misses]"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
write_db $pnr/6_1_grt.odb
puts "global route: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"

# repair on global-route wires, in two rounds
# The nets that a round changes are timed on placement estimates and then routed by the
# incremental global route, which can take them far from the estimate: in our trial on cts-26's
# database (plain global route, no second round) setup repair reached -3.6 ps at SS and the
# incremental route of its 13,266 changed nets then read -91.4 ps. The second round repairs on
# the routed changes, with every net on its global-route wire.
# Setup aims 20 ps and hold 10 ps above the limit, for the change from global-route wires to the
# detailed route, which the ECO then repairs on the extraction.
# global_route sets the router's resistance-aware mode at every call, from its own flags, the
# incremental calls too (the body of the global_route command in this OpenROAD), so each
# carries the flag.
set pairs {}
dict for {key value} $global_route {
  lappend pairs global_route_$key $value
}
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1} {
    estimate_parasitics -global_routing -spef_file $pnr/6_1_grt.spef
  }
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $pnr/6_1_grt_${corner}.spef
  }
  take_snapshot
  global_route -start_incremental -resistance_aware
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set setup_seconds [repair_setup 20 200]
  puts "round $round, after setup repair: [slack_figures]"
  set hold_seconds [repair_hold 10 10]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set estimated [slack_figures]
  puts "round $round, after hold repair: $estimated"
  lassign [legalize_changed] new_cells moved_cells
  set changed_count [dict size [changed_nets]]
  global_route -end_incremental -resistance_aware -verbose
  puts "round $round: $new_cells cells added, $moved_cells resized or moved, $changed_count nets changed;\
    setup repair $setup_seconds s, hold repair $hold_seconds s"
  estimate_parasitics -global_routing
  set repaired [slack_figures]
  puts "round $round, on global-route wires: $repaired, electrical misses [electrical_misses]"
  dict for {key value} $estimated {
    lappend pairs round${round}_estimated_$key $value
  }
  dict for {key value} $repaired {
    lappend pairs round${round}_$key $value
  }
  lappend pairs round${round}_cells_added $new_cells round${round}_cells_resized $moved_cells \
    round${round}_nets_changed $changed_count round${round}_setup_repair_seconds $setup_seconds \
    round${round}_hold_repair_seconds $hold_seconds
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
write_figures $pnr/6_1_grt.json $pairs
write_db $pnr/6_1_grt.odb
puts "global route and repair: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"

# detailed route
set drt_start [clock seconds]
detailed_route -output_drc $pnr/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "detailed route: [expr {[clock seconds] - $drt_start}] s, [peak_memory_mb] MB"

# antennas: the kit's technology LEF has no antenna rules, so this finds nothing by design
check_antennas -report_file $pnr/6_2_route_antennas.rpt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted signal nets: $unrouted"
if {$unrouted > 0} {
  write_db $pnr/6_route_failed.odb
  puts "ERROR route: $unrouted nets without wires"
  exit 1
}
write_db $pnr/6_route.odb
puts "route stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
