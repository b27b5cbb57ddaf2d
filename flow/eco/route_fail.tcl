# The route on kept wires and its checks (flow/eco/common.tcl) on spoiled cases
#
# A stand-in router takes the place of detailed_route on the route stage's database: its first
# call stops with DRT-1231 on a pin of an untouched net, as the router did in our trials, and no
# call routes anything. The route must take that net's wire off and run again with the access
# points of the first call, and the stage's check must then fail on the net left without wires.
# A stop that names no pin must end the route at once.
#
# Environment: PNR_DIR, OUT_DIR (a folder for the stand-in's files).
source flow/common/corners.tcl
source flow/eco/common.tcl
read_db $::env(PNR_DIR)/6_route.odb
set block [ord::get_db_block]
set out $::env(OUT_DIR)

# a pin of a routed net of two or more pins: the first flop scan-enable pin found
set victim ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
    set victim "[$inst getName]/SE"
    break
  }
}
if {$victim eq ""} {
  puts "FAIL route-fail: no routed scan-enable pin in the database"
  exit 1
}
set victim_net [[$block findITerm $victim] getNet]

set ::calls {}
set ::stop_message "\[ERROR DRT-1231\] Pin $victim does not have access point"
rename detailed_route kept_detailed_route
proc detailed_route {args} {
  lappend ::calls $args
  set report [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  close [open $report w]
  if {$::stop_message eq "none"} {
    error "DRT-9999"
  }
  if {[llength $::calls] == 1} {
    # two threads report the same pin before the router stops
    puts $::stop_message
    puts $::stop_message
    error DRT-1231
  }
}
proc extract_routing {odb spef} {
  close [open $odb w]
}
proc slack_figures {} {
  return {setup_wns_ss_ps 0.0}
}
proc electrical_misses {} {
  return 0
}
proc report_checks {args} {}

set failures {}
set routed [route_and_extract $out 6_spoiled]
if {[dict get $routed route_attempts] != 2} {
  lappend failures "[dict get $routed route_attempts] attempts, not 2"
}
if {[dict get $routed access_nets] ne [list [$victim_net getName]]} {
  lappend failures "nets taken off: [dict get $routed access_nets], not [$victim_net getName] alone"
}
if {[$victim_net getWire] ne "NULL"} {
  lappend failures "the wire of [$victim_net getName] is still on"
}
if {[lsearch [lindex $::calls 1] -no_pin_access] < 0} {
  lappend failures "the second attempt was called without -no_pin_access: [lindex $::calls 1]"
}
if {[dict get $routed unrouted_nets] < 1} {
  lappend failures "no net counted without wires"
}
# keep_routed_database must reject the database: it exits, so it runs in a child session
set handle [open $out/keep.tcl w]
puts $handle "source flow/common/corners.tcl\nsource flow/eco/common.tcl"
puts $handle [list keep_routed_database $out 6_spoiled $routed]
puts $handle "puts kept"
close $handle
if {![catch {exec openroad -no_init -no_splash -exit $out/keep.tcl} result] || [string match *kept* $result]} {
  lappend failures "the routed database with an unrouted net was kept: $result"
} elseif {![file exists $out/6_spoiled_failed.odb]} {
  lappend failures "no 6_spoiled_failed.odb after the rejection"
}
# a stop that names no pin ends the route at once
set ::calls {}
set ::stop_message "none"
if {![catch {route_on_kept_wires $out/6_none_drc.rpt 12} message]} {
  lappend failures "a stop without a pin did not end the route"
} elseif {[llength $::calls] != 1} {
  lappend failures "a stop without a pin was tried [llength $::calls] times"
}

if {[llength $failures] > 0} {
  puts "FAIL route-fail: [join $failures {; }]"
  exit 1
}
puts "route-fail: the route took the wire off [$victim_net getName] and routed again with the first attempt's access points; the unrouted net was rejected; a stop without a pin ended the route"
