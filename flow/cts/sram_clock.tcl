# SRAM clock advance
#
# Each SRAM's clock pins get a BUFx4 of their own, fed from the register tree of clk_core at the
# deepest net that still clocks them at least sram_advance_ps ahead of the registers around
# them at the fast corner (the macros' 55 ps hold against a 31 ps flop clock-to-output). The
# arrivals are the early ones of the fast corner, read from the timer after each change.

set sram_advance_ps 45
set sram_target_ps 55
set sram_radius_um 60
set sram_buffer BUFx4_ASAP7_75t_L

proc clock_arrival_min {pin_name} {
  set pin [get_pins $pin_name]
  return [sta::time_sta_ui [get_property $pin arrival_min_rise]]
}

proc tree_nets {block} {
  # clk_core tree nets with their driving buffer, arrival and location
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net [clock_arrival_min [$inst getName]/Y] $x $y]
  }
  return $nets
}

proc local_register_arrival {block x y radius} {
  # mean early arrival at the clk_core register clock pins within radius (dbu) of x y
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) > $radius || abs($fy - $y) > $radius} {
      continue
    }
    set arrival [clock_arrival_min [$inst getName]/CLK]
    if {$arrival > 1e6 || $arrival < -1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

proc hang_srams {sram_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_buffer]
  set radius [expr {int($::sram_radius_um * $dbu)}]

  # clock pins by macro
  set by_inst [dict create]
  foreach iterm $sram_pins {
    dict lappend by_inst [[$iterm getInst] getName] $iterm
  }

  set index 0
  dict for {name iterms} $by_inst {
    set inst [$block findInst $name]
    set box [[lindex $iterms 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # registers around the macro, at the fast corner
    lassign [local_register_arrival $block $px $py $radius] local count
    set target [expr {$local - $::sram_target_ps}]

    # a buffer beside the clock pins
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
      $iterm connect $clock_net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED

    # deepest tree net near the macro whose arrival plus the buffer stays ahead of the target
    set candidates {}
    foreach item [tree_nets $block] {
      lassign $item net arrival x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$distance <= 2 * $::sram_radius_um && $arrival < $target - 8} {
        lappend candidates [list $net $arrival $distance]
      }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set chosen ""
    foreach candidate [lrange $candidates 0 5] {
      lassign $candidate net arrival distance
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set reached [clock_arrival_min [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
      if {$reached <= $target} {
        set chosen $candidate
        break
      }
      [$buffer findITerm A] disconnect
    }
    if {$chosen eq ""} {
      error "SRAM clock: no tree net clocks $name by $target ps"
    }
    puts [format "SRAM clock %-48s registers %6.1f ps (%d), macro %6.1f ps, advance %5.1f ps, from %s (%.0f um)" \
      $name $local $count $reached [expr {$local - $reached}] [[lindex $chosen 0] getName] [lindex $chosen 2]]
    incr index
  }
}
