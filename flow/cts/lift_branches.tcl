# Late branches behind clock-wire chains
#
# repeat_clock_wires (clock_wires.tcl) runs after the tree builder has balanced the tree, so the
# registers behind each chain that it adds come out later than the rest by the chain's own delay.
# On cts-11 (clean clone of 944449b) about 800 registers in the west-mid band (x 0 to 60 um,
# y 140 to 200 um) were clocked at 540 to 570 ps at SS against a mean of 493 ps, behind two-buffer
# chains from level-12 buffers in the middle of the die; they held the port-register window's
# worst register (context_lookup.write_word[97], 75.8 ps at SS in signoff-7) and the tree stage's
# worst setup path (launched from context_lookup.adm_valid, 141 ps after its capture flop).
#
# Each chain's first buffer takes its input from a net higher in the tree instead, the one whose
# trial gives the chain's registers the mean arrival closest to the mean of all registers of the
# clock before the lift, through a repeater halfway where the higher net's driver is far. Every
# trial is timed on placement estimates and then undone; the chain stays where it was unless a
# trial brings its registers nearer that mean within the slew bound below, and then goes to the
# best one. The clock's spread (latest minus earliest register) is printed before and after.

set lift_late_ps 20
set lift_levels 4
# A lift hangs a long wire on the higher net. On cts-12, without this bound, five chains went to
# clknet_3_4_0_clk_core_regs, whose loads then read 91 to 109 ps of slew at SS on the tree stage's
# estimate, and 148.6 ps on route-8's extraction. A trial whose net has more slew than this at
# any load, on the estimate at SS, is not taken.
set lift_slew_ps 55
# A chain's first buffer farther than this from the higher net's driver is fed through a
# repeater halfway (a BUFx12, as the clock-wire chains), so that the long wire is split in two.
set lift_wire_um 40
set lift_repeaters 0

proc lift_register_pins {net} {
  # clock pins of registers and gates below a net, through buffers and clock gates
  set pins {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend stack $out
        }
      } elseif {[string match ICG* $master]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend stack $out
        }
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc lift_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc lift_spread {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [llength $pins]}] [expr {$high - $low}] $low $high]
}

proc lift_net_slew {net} {
  # worst slew at the net's loads
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc lift_connect {head_input net} {
  # The chain's first buffer goes on net, through a repeater halfway when it stands more than
  # lift_wire_um from the net's driver. Returns the repeater, or NULL.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $head_input disconnect
  $head_input connect $net
  lassign [[lift_driver $net] getLocation] dx dy
  lassign [[$head_input getInst] getLocation] hx hy
  if {abs($hx - $dx) + abs($hy - $dy) <= $::lift_wire_um * $dbu} {
    return NULL
  }
  # made in the database, as split_clock.tcl does, since insert_buffer after an estimate stops
  # with EST-0104 (inconsistent parasitics state)
  set name lift_repeater_[incr ::lift_repeaters]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_wire_buffer] $name]
  set repeater_net [odb::dbNet_create $block ${name}_net]
  $repeater_net setSigType CLOCK
  $head_input disconnect
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeater_net
  $head_input connect $repeater_net
  $repeater setLocation [expr {($dx + $hx) / 2}] [expr {($dy + $hy) / 2}]
  $repeater setPlacementStatus PLACED
  return $repeater
}

proc lift_undo {head_input original repeater} {
  $head_input disconnect
  if {$repeater ne "NULL"} {
    set repeater_net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }
  $head_input connect $original
}

proc lift_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc lift_late_branches {root_buffer_pattern} {
  # the root buffer's name carries a number that insert_buffer appends
  set block [ord::get_db_block]
  set root NULL
  foreach inst [$block getInsts] {
    if {[string match $root_buffer_pattern [$inst getName]]} {
      set root [[$inst findITerm Y] getNet]
    }
  }
  if {$root eq "NULL"} {
    puts "ERROR lift: no root buffer matches $root_buffer_pattern"
    exit 1
  }
  set root_net_name [$root getName]
  set all_pins [lift_register_pins $root]
  estimate_parasitics -placement
  lassign [lift_spread $all_pins] mean spread low high
  puts [format "lift: %s, %d register pins, mean %.1f ps, spread %.1f ps (%.1f to %.1f) before" \
    $root_net_name [llength $all_pins] $mean $spread \
    $low $high]

  # first buffers of the clock-wire chains under this root
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match clock_wire_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set driver [lift_driver $input]
    if {$driver ne "NULL" && ![string match clock_wire_* [$driver getName]]} {
      lappend heads $inst
    }
  }

  set lifted 0
  foreach head $heads {
    set pins [lift_register_pins [[$head findITerm Y] getNet]]
    if {[llength $pins] == 0 || [lsearch -exact $all_pins [lindex $pins 0]] < 0} {
      continue
    }
    set late [expr {[lift_mean_arrival $pins] - $mean}]
    if {$late < $::lift_late_ps} {
      continue
    }
    set head_input [$head findITerm A]
    set original [$head_input getNet]
    set best_net $original
    set best_late $late
    set net $original
    for {set level 1} {$level <= $::lift_levels} {incr level} {
      set driver [lift_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
          || [string match *_root_buffer* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL" || [$net getName] eq $root_net_name} {
        break
      }
      set repeater [lift_connect $head_input $net]
      estimate_parasitics -placement
      set trial_late [expr {[lift_mean_arrival $pins] - $mean}]
      set trial_slew [lift_net_slew $net]
      if {$repeater ne "NULL"} {
        set trial_slew [expr {max($trial_slew, [lift_net_slew [[$repeater findITerm Y] getNet]])}]
      }
      puts [format "lift: %s (%d registers, %.1f ps late) from %s%s: %.1f ps, slew %.1f ps" [$head getName] \
        [llength $pins] $late [$net getName] [expr {$repeater eq "NULL" ? "" : " through a repeater"}] \
        $trial_late $trial_slew]
      lift_undo $head_input $original $repeater
      if {abs($trial_late) < abs($best_late) && $trial_slew <= $::lift_slew_ps} {
        set best_net $net
        set best_late $trial_late
      }
      # a higher net only clocks them earlier still
      if {$trial_late < 0} {
        break
      }
    }
    if {$best_net ne $original} {
      set repeater [lift_connect $head_input $best_net]
      incr lifted
      puts [format "lift: %s now on %s%s, %.1f ps late" [$head getName] [$best_net getName] \
        [expr {$repeater eq "NULL" ? "" : " through [$repeater getName]"}] $best_late]
    }
  }
  estimate_parasitics -placement
  lassign [lift_spread $all_pins] mean spread low high
  puts [format "lift: %s, %d chains lifted of %d, mean %.1f ps, spread %.1f ps (%.1f to %.1f) after" \
    $root_net_name $lifted [llength $heads] $mean $spread \
    $low $high]
}
