# Slew at every pin of the clock trees at one corner and mode
source flow/reports/session.tcl
set failures {}

line "clock slew report, mode $mode, corner $corner"
line "database $::env(REPORT_DB)"
line $parasitics
if {[llength $lifted]} {
  line "case analysis lifted for the clock network: $lifted (held clock gates pass no rising edge in OpenSTA)"
}
line "slew: the larger of rise and fall at the pin, late, in ps"

# clock-path limits as loaded from the SDC
set path_limits [dict create]
foreach {-> edge value clocks} [regexp -all -inline -line {^set_max_transition -clock_path( -rise| -fall)? ([0-9.]+) \[get_clocks \{?([^\}\]]+)\}?\]} $loaded_sdc] {
  foreach clock $clocks {
    if {![dict exists $path_limits $clock] || $value < [dict get $path_limits $clock]} {
      dict set path_limits $clock $value
    }
  }
}

# The sign-off tool holds every clock pin to 60 ps at the typical corner on ASAP7.
set pin_limit $::env(CLOCK_PIN_SLEW_PS)
set pin_corner $::env(CLOCK_PIN_SLEW_CORNER)
if {[dict size $path_limits]} {
  dict for {clock value} $path_limits {
    line "limit: set_max_transition -clock_path [ps $value] ps on $clock, every pin of its tree, every corner"
  }
} else {
  line "limit: the SDC sets no clock-path slew limit (set_max_transition -clock_path)"
}
line "limit: $pin_limit ps at $pin_corner on every clock pin (register, clock gate and macro), [expr {$corner eq $pin_corner ? "applies here" : "not at this corner"}]"
line ""

set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set tree [clock_tree [get_clocks $clock]]
  set missing [unannotated_nets $tree]
  if {[llength $missing]} {
    lappend failures "[llength $missing] nets of $clock have no parasitics or were misread, first [lindex $missing 0]"
  }

  # slew of every tree pin, with its limit
  set path_limit [expr {[dict exists $path_limits $clock] ? [dict get $path_limits $clock] : ""}]
  set sink_kinds [dict create]
  foreach {pin kind} [dict get $tree sinks] {
    dict set sink_kinds [get_full_name $pin] $kind
  }
  set slews {}
  set over {}
  set clock_pins 0
  set clock_pin_worst 0.0
  foreach pin [dict get $tree pins] {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    set limit $path_limit
    set is_clock_pin 0
    if {![$pin is_top_level_port] && [$pin is_load]} {
      if {[dict exists $sink_kinds $name]} {
        set is_clock_pin [expr {[dict get $sink_kinds $name] in {register macro}}]
      } else {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set is_clock_pin [expr {[dict exists $tree cells $cell] && [dict get $tree cells $cell] eq "gate"}]
      }
    }
    if {$is_clock_pin} {
      incr clock_pins
      set clock_pin_worst [expr {max($clock_pin_worst, $slew)}]
      if {$corner eq $pin_corner && ($limit eq "" || $pin_limit < $limit)} {
        set limit $pin_limit
      }
    }
    lappend slews [list $slew $name $limit]
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew $name $limit]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over [lsort -real -decreasing -index 0 $over]
  lassign [lindex $slews 0] worst worst_pin
  line "$clock: [llength $slews] pins, $clock_pins clock pins, worst slew [ps $worst] ps at $worst_pin, worst at a clock pin [ps $clock_pin_worst] ps"
  line "  worst pins:"
  foreach entry [lrange $slews 0 9] {
    lassign $entry slew name limit
    line "    [format %7s [ps $slew]] [format %-8s [expr {$limit eq "" ? "-" : [ps $limit]}]] $name"
  }
  line "  pins over their limit: [llength $over]"
  foreach entry [lrange $over 0 19] {
    lassign $entry slew name limit
    line "    [format %7s [ps $slew]] > [ps $limit] $name"
  }
  if {[llength $over]} {
    lassign [lindex $over 0] slew name limit
    lappend failures "$clock: [llength $over] clock tree pins over their slew limit, worst [ps $slew] ps > [ps $limit] ps at $name"
  }
  lappend summary "$clock worst [ps $worst], clock pins [ps $clock_pin_worst]"
  line ""
}

finish slew $failures "[join $summary {, }] (ps)"
