# Clock insertion delay, skew and SRAM clock advance at one corner and mode
source flow/reports/session.tcl

set failures {}

line "clock report, mode $mode, corner $corner"
line "database $::env(REPORT_DB)"
line $parasitics
if {[llength $lifted]} {
  line "case analysis lifted for the clock network: $lifted (held clock gates pass no rising edge in OpenSTA)"
}
line "arrival: clock latency of the rising edge at the pin, midway between early and late"
line "skew: latest minus earliest arrival among the pins"
line ""

# skew of timed paths, all clocks
set skew_logs [dict create]
foreach check {setup hold} {
  tee -quiet -variable skew_log "report_clock_skew -$check -digits 1"
  dict set skew_logs $check $skew_log
}

# sinks of every clock
set reached [dict create]
set advance_corner $::env(ADVANCE_CORNER)
set advance_limit $::env(ADVANCE_MIN_PS)
set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set tree [clock_tree [get_clocks $clock]]

  # tree cells
  set kinds [dict create buffer 0 inverter 0 gate 0 logic 0]
  dict for {cell kind} [dict get $tree cells] {
    dict incr kinds $kind
  }
  line "$clock: [dict get $kinds buffer] buffers, [dict get $kinds inverter] inverters, [dict get $kinds gate] clock gates, [dict get $kinds logic] other cells, [llength [dict get $tree nets]] nets"
  if {[dict get $kinds buffer] + [dict get $kinds inverter] == 0} {
    lappend failures "$clock has no clock tree (no buffers)"
  }
  set missing [unannotated_nets $tree]
  if {[llength $missing]} {
    lappend failures "[llength $missing] nets of $clock have no parasitics or were misread, first [lindex $missing 0]"
  }

  # arrivals at register and macro clock pins
  set arrivals [dict create register {} macro {}]
  set others {}
  set dummies 0
  foreach {pin kind} [dict get $tree sinks] {
    if {$kind eq "other"} {
      lappend others [get_full_name $pin]
      continue
    } elseif {$kind eq "dummy"} {
      incr dummies
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late < -1e9 || $early < -1e9} {
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    dict lappend arrivals $kind [list $arrival [get_full_name $pin] $early $late]
    dict set reached [get_full_name $pin] $clock
  }
  if {$dummies} {
    line "  $dummies dummy loads"
  }
  if {[llength $others]} {
    line "  clock reaches [llength $others] pins that are no register or macro clock pin, first [lrange $others 0 2]"
  }

  set stats [dict create]
  foreach kind {register macro} {
    set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
    set count [llength $sorted]
    if {$count == 0} {
      line "  [format %-9s $kind] none"
      continue
    }
    set sum 0.0
    set early_sum 0.0
    set late_max -1e30
    foreach entry $sorted {
      lassign $entry arrival name early late
      set sum [expr {$sum + $arrival}]
      set early_sum [expr {$early_sum + $early}]
      set late_max [expr {max($late_max, $late)}]
    }
    set mean [expr {$sum / $count}]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    dict set stats $kind [list $low $mean $high [expr {$early_sum / $count}] $late_max]
    line "  [format %-9s $kind] $count pins, insertion delay min [ps $low] mean [ps $mean] max [ps $high] ps, skew [ps [expr {$high - $low}]] ps"
    line "            earliest $low_pin, latest $high_pin"
  }

  # skew of timed paths
  # report_clock_skew -clocks fails in this release, so each clock's part of the full report is taken.
  foreach check {setup hold} {
    set skew_log ""
    foreach part [split [string map [list "\nClock " "\x01"] "\n[dict get $skew_logs $check]"] "\x01"] {
      if {[string match "$clock\n*" $part]} {
        set skew_log $part
      }
    }
    if {[regexp {([-0-9.]+) source latency (\S+)[^\n]*\n\s*([-0-9.]+) target latency (\S+)[^\n]*\n(?:\s*([-0-9.]+) clock uncertainty[^\n]*\n)?\s*([-0-9.]+) CRPR[^\n]*\n[-\s]*\n\s*([-0-9.]+) \w+ skew} \
           $skew_log -> source source_pin target target_pin uncertainty crpr skew]} {
      set bare [expr {$source + $target + $crpr}]
      line "  worst $check skew of timed paths [ps $bare] ps with CRPR ([ps $skew] ps with uncertainty too), launch $source_pin, capture $target_pin"
    } else {
      line "  worst $check skew of timed paths: none reported"
    }
  }

  # SRAM clock advance against the mean register arrival
  if {[dict exists $stats register] && [dict exists $stats macro]} {
    set mean [lindex [dict get $stats register] 1]
    set worst [lindex [lsort -real -index 0 -decreasing [dict get $arrivals macro]] 0]
    lassign $worst latest latest_pin
    set advance [expr {$mean - $latest}]
    set average [expr {$mean - [lindex [dict get $stats macro] 1]}]
    set derated [expr {[lindex [dict get $stats register] 3] - [lindex [dict get $stats macro] 4]}]
    line "  SRAM clock advance: least [ps $advance] ps ($latest_pin), mean [ps $average] ps"
    line "  with OCV, mean early register arrival minus latest late SRAM arrival: [ps $derated] ps (not judged)"
    if {$corner eq $advance_corner && $advance < $advance_limit} {
      lappend failures "$clock SRAM clock advance [ps $advance] ps at $latest_pin, below $advance_limit ps at $advance_corner"
    }
  }
  if {[dict exists $stats register]} {
    lassign [dict get $stats register] low mean high
    set text "$clock registers [ps $low]/[ps $mean]/[ps $high] skew [ps [expr {$high - $low}]]"
    if {[info exists advance]} {
      append text " SRAM advance [ps $advance]"
      unset advance
    }
    lappend summary $text
  }
  line ""
}

# registers and macro clock pins without a clock
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property [$pin liberty_port] is_clock] && ![dict exists $reached [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
}
set unclocked [lsort -unique $unclocked]
line "register and macro clock pins without a clock arrival: [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  line "  $pin"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register or macro clock pins without a clock, first [lindex $unclocked 0]"
}

finish clock $failures "[join $summary {, }] (min/mean/max, ps)"
