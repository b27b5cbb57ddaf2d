# Router violations left by an ECO stage's route
#
# A stage of flow/eco whose detailed route ends with router violations writes its routed
# database as <stage>_failed.odb and fails (keep_routed_database). This script reads that
# database, takes the wires off the nets that the violations name, widens their guides by two
# global-route cells on every side and lifts them two layers up between the net's pins
# (lift_guides), and routes on the kept wires of all other nets again, up to MEND_ROUNDS times,
# each round taking the nets that the last route's report names. It then extracts the result in
# a session of its own, as the stage does, and keeps it as <stage>.odb with <stage>.spef; the
# stage's own failed database and report stay as they are. A
# violation that names no net (a macro against its own blockage, say) cannot be mended so and
# ends the script. A round whose report equals the last one's ends the rounds, since the router
# repeats itself on the same database (mend-3 and mend-4 did, line for line).
#
# Violations that the rounds leave do not stop the flow: the database with the fewest of them
# (the stage's own, or the last round's) becomes <stage>.odb, its report is copied to
# <stage>_open_violations.rpt, and the script ends with a WARNING line that names the count. The
# stages after it go on, and the sign-off's routing check judges the layout; the README lists the
# open violations with their run. MEND_ROUNDS=0 keeps the stage's own database and extraction
# without a route. More than MEND_OPEN_LIMIT violations (10 by default) or any unrouted net still
# fail the stage, as <stage>_mend_failed.odb: the repair stage of fix-5 ended its route with 9,720
# violations, a layout not worth signing.
#
# eco-15 (route-13's database) ended after one route of 6,318 s with one violation: M2 metal
# spacing between net7560 and the edge of context_lookup.context_memory.memory. The net joins two
# long-wire buffers, from above the SRAM (x 134.2, y 226.3 um) to its east (x 139.7, y 176.6 um),
# and its global route runs down M3 along the SRAM's east edge (x 136.384 um). Three mends that
# kept its layers failed, each on 12 threads (run record, Mending eco-15's router violation): its own guides (mend-1,
# 3492642) left two M3 shorts against context_lookup.stage_word[380] and net8194; guides two
# cells wider (mend-2, 5a67aae) left 27 violations, most of them M3 shorts above the SRAM at
# x 135.864 um; wider guides copied to the two layers above (mend-3, 31af1be) left 32, and its
# second round, with the ten nets of those violations taken off as well, gave the same 32
# violations at the same places, as long as M3 stayed in the guides.
#
# Environment: PNR_DIR, STAGE (6_eco or 6_fix), THREADS, OPENROAD, PLATFORM_DIR and the others
# of flow/pnr.mk. Figures go to <stage>_mend.json.
set start [clock seconds]
set pnr $::env(PNR_DIR)
set stage $::env(STAGE)
set rounds_allowed [expr {[info exists ::env(MEND_ROUNDS)] ? $::env(MEND_ROUNDS) : 3}]
set open_limit [expr {[info exists ::env(MEND_OPEN_LIMIT)] ? $::env(MEND_OPEN_LIMIT) : 10}]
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

proc report_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# A net's guides, each grown by two global-route cells on every side within the die, in place of
# the old ones. Each moves two layers up, to the layer of the same direction (M2 to M4, M3 to M5,
# M4 to M6, M5 to M7; M6 and M7 stay), so that the net leaves the lower layers between its pins;
# where a guide reaches a pin, its part within two cells of the pin also stays on its own layer
# and the layer above, for the way down. The router merges guides that overlap.
proc lift_guides {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set margin [expr {2 * ([lindex $xs 1] - [lindex $xs 0])}]
  set die [$block getDieArea]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    set wide [list [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
                   [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]]
    # {level box} pairs: the lifted guide, then the pin ends on their own layer and the next
    set pieces [list [list [expr {$level + 2 <= $top_level ? $level + 2 : $level}] $wide]]
    lassign $wide x0 y0 x1 y1
    foreach pin $pins {
      set near [list [expr {max($x0, [$pin xMin] - $margin)}] [expr {max($y0, [$pin yMin] - $margin)}] \
                     [expr {min($x1, [$pin xMax] + $margin)}] [expr {min($y1, [$pin yMax] + $margin)}]]
      lassign $near n0 m0 n1 m1
      if {$n0 < $n1 && $m0 < $m1 && [$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin]
          && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
        lappend pieces [list $level $near]
        if {$level + 1 <= $top_level} {
          lappend pieces [list [expr {$level + 1}] $near]
        }
      }
    }
    foreach piece $pieces {
      lassign $piece to corners
      set rect [odb::Rect]
      $rect init {*}$corners
      set layer [$tech findRoutingLayer $to]
      # the guide on its own layer keeps its via layer and pin mark; the others are guides of
      # their layer alone
      if {$to == $level} {
        set copy [odb::dbGuide_create $net $layer [$guide getViaLayer] $rect 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      } else {
        odb::dbGuide_create $net $layer $layer $rect 0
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
set stage_violations $violations
set stage_unrouted $unrouted
set stage_report $drc_report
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
    puts "round $rounds: the wire of $name comes off, its [llength [$net getGuides]] guides are widened and lifted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lift_guides $net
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
  if {$rounds > 1 && [report_text $drc_report] eq [report_text $pnr/${stage}_mend_drc_round[expr {$rounds - 1}].rpt]} {
    puts "round $rounds: the report equals round [expr {$rounds - 1}]'s; no further round"
    break
  }
}

# The rounds' database, or the stage's own where no round routed or the rounds left no fewer
# violations and unrouted nets
set own [expr {$rounds == 0 || $violations + $unrouted >= $stage_violations + $stage_unrouted}]
if {$own} {
  puts "the stage's own database stands: $stage_violations router violations, $stage_unrouted unrouted signal nets"
  set violations $stage_violations
  set unrouted $stage_unrouted
  set drc_report $stage_report
}
set pairs [list mend_rounds $rounds mend_nets [llength [lsort -unique $mended]] route_attempts $attempts \
  detailed_route_seconds $route_seconds router_violations $violations unrouted_nets $unrouted]

if {$violations > $open_limit || $unrouted > 0} {
  if {!$own} {
    write_db $pnr/${stage}_mend_failed.odb
  }
  lappend pairs seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
  write_figures $pnr/${stage}_mend.json $pairs
  puts "ERROR mend: $unrouted nets without wires, $violations router violations after $rounds rounds\
    (at most $open_limit violations go on)"
  exit 1
}

# extraction in a session of its own, as the stage does, and the SDC read between two reads of
# the SPEF
if {$own} {
  file copy -force $pnr/${stage}_failed.odb $pnr/${stage}_routed.odb
} else {
  write_db $pnr/${stage}_routed.odb
  set ::env(EXTRACT_DB) $pnr/${stage}_routed.odb
  set ::env(EXTRACT_SPEF) $pnr/${stage}.spef
  exec $::env(OPENROAD) -no_init -exit flow/eco/extract.tcl >@ stdout 2>@ stderr
}
load_routed_timing [string range $stage 2 end] $pnr/${stage}.spef
set after [slack_figures]
set electrical [electrical_misses]
puts "after: $after, electrical misses $electrical"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1

lappend pairs electrical_misses_after $electrical
dict for {key value} $after {
  lappend pairs after_$key $value
}
lappend pairs seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/${stage}_mend.json $pairs

file rename -force $pnr/${stage}_routed.odb $pnr/${stage}.odb
file delete $pnr/${stage}_open_violations.rpt
if {$violations > 0} {
  file copy -force $drc_report $pnr/${stage}_open_violations.rpt
  puts "WARNING mend: $violations router violations stay open after $rounds rounds\
    (${stage}_open_violations.rpt); ${stage}.odb goes on with them"
}
puts "mend of $stage: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"
