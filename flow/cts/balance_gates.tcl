# Clock gate balancing
#
# The tree builder puts every clock gate on the upper tree of clk_core and gives each gated net
# a tree of its own, as deep as its fanout needs. A gate with eight registers behind it then
# clocks them up to 150 ps before the ungated registers, which breaks hold on the scan and
# data paths between them. Each early group gets a chain of buffers ahead of its gate's clock
# pin, which moves the gate's own clock later too and so eases its enable check. Arrivals are
# the late ones of the slow corner, against the median of all clk_core registers.

source flow/scan/stitch.tcl
source flow/cts/gate_trees.tcl

set gate_tolerance_ps 12
set gate_step_ps 24
set gate_buffer BUFx4_ASAP7_75t_L
# a group later than this against the median is lifted; the window's bar is 47.2 ps (5% of the
# period) at every corner, and extraction moved single registers by up to 8 ps from the tree
# stage's estimate (signoff-9 against cts-15)
set gate_lift_ps 30
# the leaf buffer must stand this near the gate, so that its input net reaches one pin further
set gate_lift_um 25
# a lift is undone when its new net reads more slew than this at any load (as lift_branches.tcl)
set gate_lift_slew_ps 55

proc gate_sinks {gate} {
  # register clock pins behind a gate, through the buffers of its tree
  lassign [clock_subtree [[$gate findITerm GCLK] getNet]] sinks buffers other
  return [lmap iterm $sinks {string cat [[$iterm getInst] getName] /CLK}]
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc group_late {sinks reference} {
  set sum 0.0
  foreach pin $sinks {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $sinks] - $reference}]
}

proc gate_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc lift_late_gates {gates core_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap pin $core_pins {late_arrival $pin}]]
  set reference [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set lifted {}
  foreach item $gates {
    lassign $item gate sinks
    if {[llength $sinks] == 0} {
      continue
    }
    set late [group_late $sinks $reference]
    if {$late <= $::gate_lift_ps} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set higher [[$driver findITerm A] getNet]
    lassign [$gate getLocation] gx gy
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($dbu)}]
    if {$higher eq "NULL" || $distance > $::gate_lift_um} {
      continue
    }
    # the gain is the buffer's delay and its output wire to the gate
    set gain [expr {[late_arrival "[$gate getName]/CLK"] - [late_arrival "[$driver getName]/A"]}]
    if {abs($late - $gain) >= $late} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $higher
    lappend lifted [list $gate $sinks $net $higher $late $gain]
  }
  estimate_parasitics -placement
  set undone 0
  foreach item $lifted {
    lassign $item gate sinks net higher late gain
    set slew [gate_net_slew $higher]
    if {$slew > $::gate_lift_slew_ps} {
      set clock_iterm [$gate findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $net
      incr undone
      puts [format "gate lift: %s undone, %.1f ps of slew on %s" [$gate getName] $slew [$higher getName]]
      continue
    }
    puts [format "gate lift: %s (%d registers, %+.1f ps) from %s to %s, %+.1f ps" [$gate getName] \
      [llength $sinks] $late [$net getName] [$higher getName] [group_late $sinks $reference]]
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  puts [format "gate lift: %d of %d gates lifted against the registers' median %.1f ps" \
    [expr {[llength $lifted] - $undone}] [llength $gates] $reference]
}

proc balance_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list $inst [gate_sinks $inst]]
    }
  }

  set core_pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && [scan_clock_root [[$inst findITerm CLK] getNet]] eq "clk_core"} {
      lappend core_pins "[$inst getName]/CLK"
    }
  }

  lift_late_gates $gates $core_pins

  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap pin $core_pins {late_arrival $pin}]
    set arrivals [lsort -real $arrivals]
    set reference [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    set moved 0
    set spread {}
    foreach item $gates {
      lassign $item gate sinks
      if {[llength $sinks] == 0} {
        continue
      }
      set sum 0.0
      foreach pin $sinks {
        set sum [expr {$sum + [late_arrival $pin]}]
      }
      set mean [expr {$sum / [llength $sinks]}]
      lappend spread [expr {$mean - $reference}]
      set early [expr {$reference - $mean}]
      if {$early <= $::gate_tolerance_ps} {
        continue
      }
      set count [expr {min(6, max(1, int($early / $::gate_step_ps)))}]
      lassign [$gate getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set clock_pin [get_pins "[$gate getName]/CLK"]
      for {set k 0} {$k < $count} {incr k} {
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        set name "gate_delay_${round}_[incr ::gate_delay_count]"
        insert_buffer -buffer_cell $::gate_buffer -net $net -load_pins $clock_pin -location $location \
          -buffer_name $name -net_name ${name}_net
      }
      incr moved
    }
    set spread [lsort -real $spread]
    puts [format "gate balance round %d: registers' median %.1f ps, gate groups from %.1f to %+.1f ps, %d moved" \
      $round $reference [lindex $spread 0] [lindex $spread end] $moved]
    if {$moved == 0} {
      break
    }
  }
}
