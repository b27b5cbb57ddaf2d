set pnr $::env(PNR_DIR)
read_db $pnr/4_place.odb
set_thread_count $::env(THREADS)

# Until the tree is built the clock is one net to every register, which alone kept the router
# busy for over ten minutes, so it is left out.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $pnr/4_place_congestion.rpt
