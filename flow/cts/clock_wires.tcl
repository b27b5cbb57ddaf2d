# Long clock wires
#
# The tree builder can leave a tree buffer driving loads far from itself: on signoff-2 one
# BUFx16f at x = 113 um drove 13 leaf buffers at the west edge, with 215 ps of slew at their
# inputs on the routed wire. Most such buffers were moved off the macros, where the tree had
# put them. A tree buffer whose loads all lie beyond clock_wire_um goes to their centre, so
# that its input wire carries one pin. Loads left beyond clock_wire_um of their driver are
# grouped by place and each group gets a buffer at its centre. Any wire that is still longer
# than clock_repeater_um to a single pin gets repeaters.

set clock_wire_um 60
set clock_repeater_um 80
set clock_wire_span_um 20
set clock_wire_buffer BUFx12_ASAP7_75t_L
proc clock_wire_groups {loads span} {
  # split loads {iterm x y} in halves along their longer side until each group fits in span
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] == 1 || max($width, $height) <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_wire_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_wire_groups [lrange $sorted $half end] $span]]
}

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc clock_loads {net} {
  # a cell's place, or for a macro its pin's, since a macro's origin can lie 100 um from its pins
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

proc clock_drivers {block pattern} {
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend drivers [list $inst GCLK]
    } elseif {[string match BUF* $master]} {
      # tree buffers, and the wire buffers that the tree builder's net repair adds between them
      set input [[$inst findITerm A] getNet]
      if {[string match clkbuf* $name] || [string match *_root_buffer* $name] || [string match delaybuf* $name]
          || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
        lappend drivers [list $inst Y]
      }
    }
  }
  return $drivers
}

# A wire that a macro lies across is routed around it: on signoff-9, delaynet_270_clk_core ran
# from delaybuf_270_clk_core at (116.3, 133.9), west of the context SRAM (x 119.7 to 136.4 um,
# y 112 to 196 um), south round the macro's lower edge and up to two leaf buffers at x = 142 um,
# where our slew report read 112.5 ps at TT (clkbuf_leaf_219_clk_core/A), against 87 ps. The
# far-load test below counts such a detour: a macro that spans the driver-to-load interval in
# one direction and covers it in the other adds twice the shorter way round its ends. The
# number of repeaters still follows the straight distance, so that none is put on the macro.
proc clock_macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc clock_route_length {x1 y1 x2 y2 boxes} {
  set xlo [expr {min($x1, $x2)}]
  set xhi [expr {max($x1, $x2)}]
  set ylo [expr {min($y1, $y2)}]
  set yhi [expr {max($y1, $y2)}]
  set extra 0
  foreach box $boxes {
    lassign $box bxl byl bxh byh
    if {$bxl > $xlo && $bxh < $xhi && $byl < $ylo && $byh > $yhi} {
      set extra [expr {max($extra, 2 * min($ylo - $byl, $byh - $yhi))}]
    } elseif {$byl > $ylo && $byh < $yhi && $bxl < $xlo && $bxh > $xhi} {
      set extra [expr {max($extra, 2 * min($xlo - $bxl, $bxh - $xhi))}]
    }
  }
  return [expr {$xhi - $xlo + $yhi - $ylo + $extra}]
}

proc repeat_clock_wires {{pattern *}} {
  # drivers whose names match pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::clock_wire_um * $dbu}]
  set step_length [expr {$::clock_repeater_um * $dbu}]

  # tree buffers to their loads
  set moved 0
  foreach item [clock_drivers $block $pattern] {
    lassign $item driver pin
    set net [[$driver findITerm $pin] getNet]
    # An SRAM tap buffer and its repeaters stand where sram_clock.tcl put them.
    if {$net eq "NULL" || $pin ne "Y" || [string match *_root_buffer* [$driver getName]]
        || [string match sram_clock_tap_* [$driver getName]] || [string match sram_clock_repeater_* [$driver getName]]} {
      continue
    }
    set loads [clock_loads $net]
    lassign [$driver getLocation] dx dy
    set x_sum 0
    set y_sum 0
    set near 0
    foreach load $loads {
      lassign $load iterm x y
      incr x_sum $x
      incr y_sum $y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} {
        incr near
      }
    }
    if {[llength $loads] == 0 || $near > 0} {
      continue
    }
    $driver setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
    incr moved
  }

  # far groups and long single wires
  set macros [clock_macro_boxes $block]
  set count 0
  set nets 0
  foreach item [clock_drivers $block $pattern] {
    lassign $item driver pin
    set net [[$driver findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    foreach load [clock_loads $net] {
      lassign $load iterm x y
      set distance [clock_route_length $dx $dy $x $y $macros]
      if {$distance > $limit && ([llength [$net getITerms]] > 2 || $distance > $step_length)} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr nets
    foreach group [clock_wire_groups $far [expr {$::clock_wire_span_um * $dbu}]] {
      set x_sum 0
      set y_sum 0
      set pins {}
      foreach load $group {
        incr x_sum [lindex $load 1]
        incr y_sum [lindex $load 2]
        lappend pins [sta_pin [lindex $load 0]]
      }
      set gx [expr {$x_sum / [llength $group]}]
      set gy [expr {$y_sum / [llength $group]}]
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      set steps [expr {int(ceil($distance / double($step_length)))}]
      set probe [lindex $group 0 0]
      # a single pin needs repeaters only, a group a buffer of its own as well
      set first [expr {[llength $group] == 1 ? $steps - 1 : $steps}]
      puts [format "clock wire: %s drives %d loads %.0f um away, %d buffers" [$driver getName] [llength $group] \
        [expr {$distance / double($dbu)}] $first]

      # from the group back to the driver, each buffer taking the last one's input as its load
      for {set step $first} {$step >= 1} {incr step -1} {
        set x [expr {($dx + ($gx - $dx) * $step / double($steps)) / $dbu}]
        set y [expr {($dy + ($gy - $dy) * $step / double($steps)) / $dbu}]
        set name clock_wire_[incr count]
        if {[llength $pins] > 1} {
          insert_buffer -buffer_cell $::clock_wire_buffer -net [$net getName] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        } else {
          insert_buffer -buffer_cell $::clock_wire_buffer -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        }
        set new_net [$probe getNet]
        $new_net setSigType CLOCK
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set probe [[$iterm getInst] findITerm A]
          }
        }
        set pins [list [sta_pin $probe]]
      }
    }
  }
  puts "clock wires: $moved tree buffers moved to their loads, $count buffers on $nets nets"
}

# Trunk buffers to the middle of their loads
#
# The tree builder stacks its top buffers at the root: on cts-11 clkbuf_0_clk_core_regs stood
# 0.4 um from its driver and drove the two level-1 buffers 46 um away each over one 108 um wire,
# and signoff-7 read 82.5 ps of slew at TT on the far one (clkbuf_1_0_0_clk_core_regs/A), against
# 60 ps. A tree buffer that drives buffers alone (two to four), sits alone on its input net and
# stands more than clock_trunk_um from the middle of its loads goes to that middle: its input
# net, driven by a BUFx16f, then carries the wire to one pin, and each of its loads gets half.
set clock_trunk_um 15
proc centre_trunk_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach item [clock_drivers $block *] {
    lassign $item driver pin
    if {$pin ne "Y" || [string match *_root_buffer* [$driver getName]]} {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    set input [[$driver findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL" || [llength [clock_loads $input]] != 1} {
      continue
    }
    set loads [clock_loads $net]
    if {[llength $loads] < 2 || [llength $loads] > 4} {
      continue
    }
    set buffers_only 1
    foreach load $loads {
      if {![string match BUF* [[[[lindex $load 0] getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {!$buffers_only} {
      continue
    }
    incr moved [move_to_middle $driver $loads "clock trunk"]
  }
  puts "clock trunks: $moved buffers moved"
}

# Moves a driver to the middle of its loads ({iterm x y} from clock_loads) when it stands more
# than clock_trunk_um from it, and says so under label; returns 1 for a move, 0 otherwise.
proc move_to_middle {driver loads label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    incr x_sum [lindex $load 1]
    incr y_sum [lindex $load 2]
  }
  set cx [expr {$x_sum / [llength $loads]}]
  set cy [expr {$y_sum / [llength $loads]}]
  lassign [$driver getLocation] dx dy
  set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
  if {$distance <= $::clock_trunk_um} {
    return 0
  }
  $driver setLocation $cx $cy
  puts [format "%s: %s to the middle of its %d loads, %.1f um" $label [$driver getName] [llength $loads] $distance]
  return 1
}

# Drivers of leaf-buffer clusters to their clusters
#
# The builder puts a level-7 buffer of the register tree where its branch of the H-tree falls,
# and where that is on a staging SRAM it stands at the macro's edge: on route-9, seven BUFx16f
# stood at x = 53.5 um beside the staging_even macros with their 7 to 12 leaf buffers 30 to 50 um
# away, west of or below the macro, and the leaf buffers' inputs read 62 to 67 ps at TT on the
# extracted wires (clkbuf_leaf_2_clk_core_regs/A, 66.7 ps), against 60 ps; on signoff-8 the
# ECO then split those nets and placed the copies at the far ends, 78 ps at their inputs. A
# tree buffer that drives clock_leaf_min_loads buffers or more, with all its loads in a box of
# at most clock_leaf_box_um on its longer side, and that stands more than clock_trunk_um from
# their middle, goes to that middle: the long wire then carries its own input pin, on a net of
# one or two loads, and not the cluster's pins. Registers on the same net count in the box and
# the middle (in our trial on place-11, clkbuf_7_0__f_clk_core_regs drove twelve leaf buffers
# and passthrough.pt_out[0] 23 um away, 63.7 ps at TT on placement estimates).
set clock_leaf_min_loads 5
set clock_leaf_box_um 40
proc centre_leaf_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach item [clock_drivers $block *] {
    lassign $item driver pin
    if {$pin ne "Y" || [string match *_root_buffer* [$driver getName]]
        || [string match sram_clock_* [$driver getName]]} {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [clock_loads $net]
    if {[llength $loads] < $::clock_leaf_min_loads} {
      continue
    }
    set buffers 0
    foreach load $loads {
      if {[string match BUF* [[[[lindex $load 0] getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers < $::clock_leaf_min_loads} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    if {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) > $::clock_leaf_box_um * $dbu} {
      continue
    }
    incr moved [move_to_middle $driver $loads "clock leaf driver"]
  }
  puts "clock leaf drivers: $moved buffers moved"
}
