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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $pnr/6_1_grt_congestion.rpt

# timing on global-route wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair is not run on global-route wires: inside an incremental global route, hold repair on
# this design made about 40 moves a minute against 5,552 endpoints, so the misses go to an ECO
# on the routed database instead.

write_db $pnr/6_1_grt.odb
puts "global route: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"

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
