# Router violations left by an ECO stage's route
#
# A stage of flow/eco whose detailed route ends with router violations writes its routed
# database as <stage>_failed.odb and fails (keep_routed_database). This script reads that
# database, takes the wires off the nets that the violations name, widens their guides by two
# global-route cells on every side and two layers up, and routes on the kept wires of all other
# nets again, up to MEND_ROUNDS times, each round taking the nets that the last route's report
# names. It then extracts the result in a session of its own, as the stage does, and keeps it as
# <stage>.odb with <stage>.spef, or as <stage>_mend_failed.odb; the stage's own failed database and report
# stay as they are. A violation that names no net (a macro against its own blockage, say) cannot
# be mended so and ends the script.
#
# eco-15 (route-13's database) ended after one route of 6,318 s with one violation: M2 metal
# spacing between net7560 and the edge of context_lookup.context_memory.memory, where the net's
# M3 guide runs down a column of global-route cells (x 136.23 to 136.80 um) that the macro's edge
# (x 136.384 um) cuts. Routed again on the same guides (our first mend, stopped in its second
# round), net7560 ended in that column with two M3 shorts, against context_lookup.stage_word[380]
# and net8194, unchanged through all 64 iterations: the guides leave it no other way. With its
# guides two cells wider on their own layers (our second mend, stopped in its second round) it
# ended with 27 violations against 10 other nets, 21 of them shorts on M3 in the tracks beside
# the macro, unchanged through 60 iterations: those M3 tracks are full, so the widened guides
# now reach the layers above as well.
#
# Environment: PNR_DIR, STAGE (6_eco or 6_fix), THREADS, OPENROAD, PLATFORM_DIR and the others
# of flow/pnr.mk. Figures go to <stage>_mend.json.
set start [clock seconds]
set pnr $::env(PNR_DIR)
set stage $::env(STAGE)
set rounds_allowed [expr {[info exists ::env(MEND_ROUNDS)] ? $::env(MEND_ROUNDS) : 3}]
source flow/common/corners.tcl
source flow/eco/common.tcl
read_db $pnr/${stage}_failed.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# the nets that a router report names (srcs: net:NAME), once each
proc violation_nets {drc_report} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    foreach token [regexp -all -inline {net:\S+} $line] {
      lappend nets [string range $token 4 end]
    }
  }
  return [lsort -unique $nets]
}

# A net's guides, each grown by two global-route cells on every side within the die and copied
# to the two routing layers above its own (up to M7, the route stage's top signal layer), in
# place of the old ones; the router merges those that overlap.
proc widen_guides {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set margin [expr {2 * ([lindex $xs 1] - [lindex $xs 0])}]
  set die [$block getDieArea]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    for {set up 0} {$up <= 2 && $level + $up <= $top_level} {incr up} {
      set rect [odb::Rect]
      $rect init [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
                 [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
      # a copy on a layer above is a guide of that layer alone
      set layer [$tech findRoutingLayer [expr {$level + $up}]]
      set wide [odb::dbGuide_create $net $layer [expr {$up == 0 ? [$guide getViaLayer] : $layer}] $rect 0]
      if {$up == 0} {
        $wide setIsConnectedToTerm [$guide isConnectedToTerm]
      }
    }
    odb::dbGuide_destroy $guide
  }
}

# the stage's report is read; the mend's routes write their own
set violations [router_violations $pnr/${stage}_drc.rpt]
set drc_report $pnr/${stage}_drc.rpt
set unrouted [unrouted_nets]
puts "$stage: $violations router violations and $unrouted unrouted signal nets in ${stage}_failed.odb"
set rounds 0
set mended {}
set attempts 0
set route_seconds 0
while {$violations > 0 || $unrouted > 0} {
  if {$rounds >= $rounds_allowed} {
    break
  }
  incr rounds
  set nets [violation_nets $drc_report]
  if {$violations > 0 && [llength $nets] == 0} {
    puts "ERROR mend: the $violations violations in [file tail $drc_report] name no net"
    exit 1
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR mend: [file tail $drc_report] names net $name, which the database does not hold"
      exit 1
    }
    puts "round $rounds: the wire of $name comes off, its [llength [$net getGuides]] guides are widened"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    widen_guides $net
    lappend mended $name
  }
  set drc_report $pnr/${stage}_mend_drc_round$rounds.rpt
  set started [clock seconds]
  lassign [route_on_kept_wires $drc_report 12] round_attempts access_nets
  incr attempts $round_attempts
  incr route_seconds [expr {[clock seconds] - $started}]
  lappend mended {*}$access_nets
  set violations [router_violations $drc_report]
  set unrouted [unrouted_nets]
  puts "round $rounds: $violations router violations, $unrouted unrouted signal nets, [expr {[clock seconds] - $started}] s"
}

# the stage's own extraction and figures, with the SDC read between two reads of the SPEF
write_db $pnr/${stage}_routed.odb
set ::env(EXTRACT_DB) $pnr/${stage}_routed.odb
set ::env(EXTRACT_SPEF) $pnr/${stage}.spef
exec $::env(OPENROAD) -no_init -exit flow/eco/extract.tcl >@ stdout 2>@ stderr
load_routed_timing [string range $stage 2 end] $pnr/${stage}.spef
set after [slack_figures]
set electrical [electrical_misses]
puts "after: $after, electrical misses $electrical"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1

set pairs [list mend_rounds $rounds mend_nets [llength [lsort -unique $mended]] route_attempts $attempts \
  detailed_route_seconds $route_seconds router_violations $violations unrouted_nets $unrouted \
  electrical_misses_after $electrical]
dict for {key value} $after {
  lappend pairs after_$key $value
}
lappend pairs seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/${stage}_mend.json $pairs

if {$violations > 0 || $unrouted > 0} {
  file rename -force $pnr/${stage}_routed.odb $pnr/${stage}_mend_failed.odb
  puts "ERROR mend: $unrouted nets without wires, $violations router violations after $rounds rounds"
  exit 1
}
file rename -force $pnr/${stage}_routed.odb $pnr/${stage}.odb
puts "mend of $stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
