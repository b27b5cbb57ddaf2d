# SRAM clock advance
#
# Each SRAM's clock pins get a BUFx16f of their own beside the macro, fed through a BUFx12 tap
# buffer from the ungated register tree of clk_core at the deepest net that still clocks them at least sram_advance_ps ahead, at the fast corner, of
# the registers that launch their inputs and capture their outputs (the macros' 55 ps hold
# against a 31 ps flop clock-to-output). The arrivals are the early ones of the fast corner, read
# from the timer after each change. Registers merely near a macro were clocked up to 200 ps
# later at SS than those on its own paths, and the advance then cost the write side that much.
#
# The tap buffer stands beside the tree net's driver, so that the tree net carries one input pin
# and no long wire. On signoff-3 two macros' BUFx4 buffers hung straight on a top net of the
# register tree (clkbuf_1_1_0_clk_core_regs) by wires of 106 and 113 um, and every register under
# that net was launched 72 ps late (239 ps of slew at SS at the next buffer's input).

set sram_advance_ps 45
# The target is the advance at FF that each macro is hung for. At 55 ps, cts-17's worst setup
# endpoints were the address pins of plane[1].ingress.staging_even (-55.0 ps at SS, launched at
# 536.1 ps and captured by the macro at 333.3 ps, 70.0 ps of advance at FF). At 50 ps (cts-21,
# a build of our own on place-15) the tree stage read -33.0 ps and -1.28 ns against -55.0 ps
# and -3.08 ns, with the least advance 54.2 ps at FF on the estimates (cts-20: 57.3 ps there and
# 68.3 ps on signoff-10's extraction); at 45 ps (cts-19) the least was 45.3 ps, too near the
# 45 ps bar.
set sram_target_ps 50
set sram_window_ps 25
set sram_radius_um 60
set sram_buffer BUFx16f_ASAP7_75t_L
set sram_tap_buffer BUFx12_ASAP7_75t_L
set sram_repeater_um 80

proc clock_arrival_min {pin_name} {
  set pin [get_pins $pin_name]
  return [get_property $pin arrival_min_rise]
}

proc ungated {inst} {
  # a tree buffer that the clk_core port reaches through buffers alone, never through a gate
  set net [[$inst findITerm A] getNet]
  foreach bterm [$net getBTerms] {
    return [expr {[$bterm getName] eq "clk_core"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return 0
      }
      return [ungated $driver]
    }
  }
  return 0
}

proc tree_nets {block} {
  # ungated clk_core tree nets with their driving buffer, arrival and location
  # The root's and level 1's nets are left out: they span half the die, and on signoff-5
  # plane[2].ingress.staging_even, tapped on clknet_1_0_0_clk_core_regs, was 54.2 ps ahead at FF
  # on the tree stage's estimate and 17.6 ps on the routed layout, with 120.8 ps of slew at TT at
  # its tap wire's repeater.
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![string match clkbuf* [$inst getName]] || ![ungated $inst]
        || [regexp {^clkbuf_[01]_} [$inst getName]]} {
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

proc own_register_arrival {macro} {
  # mean early arrival at the clock pins of the registers that launch the macro's inputs and
  # capture its outputs
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet $macro/*] {
    if {[lindex [split [get_full_name $pin] /] end] in {clk wclk rclk}} {
      continue
    }
    switch [get_property $pin direction] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
  set registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name $pin]
      set cut [string last / $name]
      if {$cut > 0} {
        lappend registers [string range $name 0 [expr {$cut - 1}]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set name [get_full_name $pin]
      set cut [string last / $name]
      if {$cut > 0} {
        lappend registers [string range $name 0 [expr {$cut - 1}]]
      }
    }
  }
  set sum 0.0
  set count 0
  foreach name [lsort -unique $registers] {
    set inst [get_cells -quiet $name]
    if {$inst eq "" || ![string match SDFH* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    set arrival [clock_arrival_min $name/CLK]
    if {$arrival > 1e6 || $arrival < -1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

proc sram_tap_wire {index tap buffer} {
  # the wire from a tap buffer to its SRAM clock buffer, with a BUFx12 every sram_repeater_um,
  # built again after each move of the tap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_tap_buffer]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach inst [$block getInsts] {
    if {[regexp "^sram_clock_repeater_${index}_\[0-9\]+\$" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  set driver_net [[$tap findITerm Y] getNet]
  lassign [$tap getLocation] tx ty
  lassign [$buffer getLocation] bx by
  set distance [expr {abs($bx - $tx) + abs($by - $ty)}]
  set steps [expr {max(1, int(ceil($distance / double($::sram_repeater_um * $dbu))))}]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [odb::dbInst_create $block $master sram_clock_repeater_${index}_$step]
    set net [odb::dbNet_create $block sram_clock_repeater_${index}_${step}_net]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {int($tx + ($bx - $tx) * $step / double($steps))}] \
      [expr {int($ty + ($by - $ty) * $step / double($steps))}]
    $repeater setPlacementStatus PLACED
    set driver_net $net
  }
  $input connect $driver_net
  return [expr {$steps - 1}]
}

proc hang_srams {sram_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_buffer]
  set tap_master [[ord::get_db] findMaster $::sram_tap_buffer]
  set radius [expr {int($::sram_radius_um * $dbu)}]

  # clock pins by macro
  set by_inst [dict create]
  foreach iterm $sram_pins {
    dict lappend by_inst [[$iterm getInst] getName] $iterm
  }

  # a buffer beside each macro's clock pins, and the target from the registers around it
  set macros {}
  set index 0
  dict for {name iterms} $by_inst {
    set box [[lindex $iterms 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [own_register_arrival $name] local count
    if {$count == 0} {
      lassign [local_register_arrival $block $px $py $radius] local count
    }
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
      $iterm connect $clock_net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
    set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $tap setLocation $px $py
    $tap setPlacementStatus PLACED
    lappend macros [dict create name $name pin "$name/[[[lindex $iterms 0] getMTerm] getName]" \
      index $index buffer $buffer tap $tap x $px y $py local $local count $count target [expr {$local - $::sram_target_ps}] \
      correction 0.0 done 0]
    incr index
  }

  # Rounds: each macro takes the nearest ungated tree net whose estimated arrival at the macro
  # meets its target, no more than sram_window_ps early, since every picosecond of advance is
  # taken from the write paths into the macro, and a short tap wire keeps the routed arrival
  # near the estimate (signoff-4: a macro tapped on a far level-1 net came 24 ps later than its
  # estimate at FF). Without such a net the latest one that meets the target is taken. One
  # parasitic estimate then times them all. The two
  # buffers and the wire between them are guessed at 35 ps and 0.35 ps a micron, and a macro that misses its target is
  # corrected by the miss for the next round.
  set nets [tree_nets $block]
  for {set round 1} {$round <= 8} {incr round} {
    set open 0
    foreach macro $macros {
      if {[dict get $macro done]} {
        continue
      }
      set best ""
      set best_estimate -1e9
      set earliest ""
      set earliest_estimate 1e9
      set near ""
      set near_distance 1e18
      foreach item $nets {
        lassign $item net arrival x y
        set distance [expr {(abs($x - [dict get $macro x]) + abs($y - [dict get $macro y])) / double($dbu)}]
        set estimate [expr {$arrival + 35.0 + 0.35 * $distance + [dict get $macro correction]}]
        if {$estimate <= [dict get $macro target] && $estimate > $best_estimate} {
          set best $item
          set best_estimate $estimate
        }
        if {$estimate <= [dict get $macro target] && $estimate >= [dict get $macro target] - $::sram_window_ps
            && $distance < $near_distance} {
          set near $item
          set near_distance $distance
        }
        if {$estimate < $earliest_estimate} {
          set earliest $item
          set earliest_estimate $estimate
        }
      }
      # The correction can grow past every net when the wire to a far net is slower than its
      # guess. The earliest net is taken then, and the advance check below decides.
      if {$near ne ""} {
        set best $near
      } elseif {$best eq ""} {
        puts "SRAM clock: no tree net meets [dict get $macro name]'s corrected target, the earliest is taken"
        set best $earliest
      }
      lassign $best net arrival x y
      set input [[dict get $macro tap] findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      [dict get $macro tap] setLocation $x $y
      sram_tap_wire [dict get $macro index] [dict get $macro tap] [dict get $macro buffer]
      incr open
    }
    if {$open == 0} {
      break
    }
    estimate_parasitics -placement
    set updated {}
    foreach macro $macros {
      set reached [clock_arrival_min [dict get $macro pin]]
      dict set macro reached $reached
      set target [dict get $macro target]
      set advance [expr {[dict get $macro local] - $reached}]
      if {$advance >= $::sram_advance_ps && (![dict exists $macro fallback] || $advance < [dict get $macro fallback_advance])} {
        dict set macro fallback [[[dict get $macro tap] findITerm A] getNet]
        dict set macro fallback_location [[dict get $macro tap] getLocation]
        dict set macro fallback_advance $advance
      }
      # From the fifth round on, any net ahead of the target is taken, so that a macro swinging
      # between a net just too late and one past the window settles on the early one.
      if {$reached <= $target && ($reached >= $target - $::sram_window_ps || $round > 4)} {
        dict set macro done 1
      } else {
        dict set macro correction [expr {[dict get $macro correction] + $reached - $target + $::sram_window_ps / 2.0}]
        dict set macro done 0
      }
      lappend updated $macro
    }
    set macros $updated
    puts "SRAM clock round $round: [llength [lsearch -all -index 0 [lmap m $macros {dict get $m done}] 0]] macros late"
  }

  # A macro still outside its window after the last round keeps its net if it is ahead enough,
  # and otherwise goes back to the latest net of the rounds that clocked it far enough ahead.
  # Tree nets come in steps of one buffer, and some macros swing between a net just too late
  # and one past the window.
  set moved 0
  set updated {}
  foreach macro $macros {
    set advance [expr {[dict get $macro local] - [dict get $macro reached]}]
    if {$advance < $::sram_advance_ps && [dict exists $macro fallback]} {
      set input [[dict get $macro tap] findITerm A]
      $input disconnect
      $input connect [dict get $macro fallback]
      [dict get $macro tap] setLocation {*}[dict get $macro fallback_location]
      sram_tap_wire [dict get $macro index] [dict get $macro tap] [dict get $macro buffer]
      incr moved
    }
    lappend updated $macro
  }
  set macros $updated
  if {$moved} {
    estimate_parasitics -placement
    set updated {}
    foreach macro $macros {
      dict set macro reached [clock_arrival_min [dict get $macro pin]]
      lappend updated $macro
    }
    set macros $updated
  }
  set ::sram_macros $macros
}

proc check_sram_advance {} {
  # after the tap wires have their repeaters: each macro at least sram_advance_ps ahead
  foreach macro $::sram_macros {
    set net [[[dict get $macro tap] findITerm A] getNet]
    set reached [clock_arrival_min [dict get $macro pin]]
    set advance [expr {[dict get $macro local] - $reached}]
    puts [format "SRAM clock %-48s registers %6.1f ps (%d), macro %6.1f ps, advance %5.1f ps, from %s" \
      [dict get $macro name] [dict get $macro local] [dict get $macro count] $reached $advance [$net getName]]
    if {$advance < $::sram_advance_ps} {
      error "SRAM clock: [dict get $macro name] is only $advance ps ahead of its registers"
    }
  }
}

# Delay stages for excess advance
# Tree nets come in steps of 30 ps and more near the top of the tree, and cts-4 left five macros
# 80 to 118 ps ahead of their own registers at FF, about twice that at SS, where the worst setup
# endpoints were their address and write-data pins, and their read data took most of the hold
# buffers. Each macro whose advance at FF exceeds sram_target_ps gets a BUFx4 delay stage beside
# its clock buffer for every sram_stage_ps of excess, so that it keeps at least the target.
set sram_stage_ps 20
set sram_stage_buffer BUFx4_ASAP7_75t_L

proc trim_sram_advance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram_pins {}
  set count 0
  # stage names continue from those of an earlier stage
  set ::sram_delay_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^sram_clock_delay_([0-9]+)$} [$inst getName] -> index]} {
      set ::sram_delay_count [expr {max($::sram_delay_count, $index)}]
    }
  }
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    # through the delay stages of an earlier stage to the macro's clock pins
    set pins {}
    set iterms {}
    set macro ""
    set net [[$buffer findITerm Y] getNet]
    while {$macro eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          set macro [[$iterm getInst] getName]
          lappend pins [sta_pin $iterm]
          lappend iterms $iterm
        } elseif {[string match sram_clock_delay_* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$macro eq ""} {
        if {$next eq ""} {
          error "SRAM advance: no macro behind [$buffer getName]"
        }
        set net $next
      }
    }
    set pin_name "$macro/[lindex [split [get_full_name [lindex $pins 0]] /] end]"
    lassign [own_register_arrival $macro] local count_registers
    set advance [expr {$local - [clock_arrival_min $pin_name]}]
    set stages [expr {max(0, int(($advance - $::sram_target_ps) / $::sram_stage_ps))}]
    lassign [$buffer getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name sram_clock_delay_[incr ::sram_delay_count]
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      insert_buffer -buffer_cell $::sram_stage_buffer -net $net -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
      # With one load pin the tool names the buffer and its net itself (RSZ-0069), so the new
      # driver of the macro's pin gets the stage's name, by which later stages find it.
      set new_net [[lindex $iterms 0] getNet]
      set stage_inst ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set stage_inst [$iterm getInst]
        }
      }
      if {$stage_inst eq "" || [[$stage_inst getMaster] getName] ne $::sram_stage_buffer} {
        error "SRAM advance: delay stage $name was not inserted"
      }
      if {[$stage_inst getName] ne $name} {
        $stage_inst rename $name
      }
      $new_net setSigType CLOCK
      incr count
    }
    lappend sram_pins $pin_name
    puts [format "SRAM advance %-48s %6.1f ps at FF, %d delay stages" $macro $advance $stages]
  }
  estimate_parasitics -placement
  foreach pin_name $sram_pins {
    set macro [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    lassign [own_register_arrival $macro] local count_registers
    puts [format "SRAM advance %-48s %6.1f ps at FF after the delay stages" $macro \
      [expr {$local - [clock_arrival_min $pin_name]}]]
  }
  puts "SRAM advance: $count delay stages"
}
