# Scan chain order by leaf clock net, once the clock tree is built

source flow/scan/stitch.tcl

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_trace {block k} {
  # chain k from scan_out back to scan_in: flops in shift order, the pin that reads the last
  # flop, and the buffers in between
  set net [[scan_port $block scan_out $k] getNet]
  set sink ""
  set flops {}
  set buffers {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan reorder: chain $k net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      if {[llength $flops] == 0} {
        set sink [$inst findITerm A]
      } else {
        lappend buffers $inst
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan reorder: chain $k net [$net getName] is driven by $master"
    }
  }
  return [list $flops $sink $buffers]
}

proc scan_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc scan_parent {leaf} {
  # net one level up the tree from a leaf clock net
  set driver [scan_driver $leaf]
  if {$driver eq ""} {
    return $leaf
  }
  foreach input {A CLK} {
    set pin [[$driver getInst] findITerm $input]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return $leaf
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_leaf_order {flops} {
  # Flops of one chain grouped by leaf net, with sibling leaves next to each other. The groups
  # of one parent net keep the mean position that their flops had in the stitched order, so the
  # chain still runs from its scan_in side to its scan_out side. Inside a group, nearest flop.
  set position 0
  set leaves [dict create]
  set parents [dict create]
  foreach inst $flops {
    set leaf [scan_leaf $inst]
    set leaf_name [$leaf getName]
    set parent_name [[scan_parent $leaf] getName]
    dict lappend leaves $leaf_name [list $inst $position]
    dict lappend parents $parent_name [list $leaf_name $position]
    incr position
  }
  set parent_keys {}
  dict for {parent_name items} $parents {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    lappend parent_keys [list $parent_name [expr {$sum / [llength $items]}]]
  }

  set order {}
  lassign [scan_centre [lindex $flops 0]] x y
  foreach parent_item [lsort -real -index 1 $parent_keys] {
    set leaf_names [lsort -unique [lmap item [dict get $parents [lindex $parent_item 0]] {lindex $item 0}]]
    set left {}
    foreach leaf_name $leaf_names {
      foreach item [dict get $leaves $leaf_name] {
        lappend left [list [lindex $item 0] $leaf_name {*}[scan_centre [lindex $item 0]]]
      }
    }
    # nearest flop first, with a flop on the current leaf always ahead of any other
    set leaf ""
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach item $left {
        lassign $item inst leaf_name px py
        set distance [expr {abs($px - $x) + abs($py - $y) + ($leaf_name eq $leaf ? 0 : 1e12)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst leaf x y
      set left [lreplace $left $best $best]
      lappend order $inst
    }
  }

  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k > 0} {incr k -1} {
    if {![string match *sync_stage1* [[lindex $order $k] getName]]} {
      break
    }
  }
  if {$k != $last} {
    set tail [lindex $order $k]
    set order [concat [lreplace $order $k $k] [list $tail]]
  }
  return $order
}

proc scan_hop_figures {block} {
  # hops across leaf nets, across parent nets, and the scan wire length in um (Manhattan,
  # between cell centres) over every chain
  set dbu [$block getDbUnitsPerMicron]
  set leaf_hops 0
  set parent_hops 0
  set length 0
  for {set k 0} {$k <= $::scan_ring_chain} {incr k} {
    lassign [scan_trace $block $k] flops sink
    set head [[scan_driver [[[lindex $flops 0] findITerm SI] getNet]] getInst]
    set points [list [scan_centre $head]]
    set previous ""
    foreach inst $flops {
      lappend points [scan_centre $inst]
      set leaf [scan_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr leaf_hops
        if {[scan_parent $leaf] ne [scan_parent $previous]} {
          incr parent_hops
        }
      }
      set previous $leaf
    }
    lappend points [scan_centre [$sink getInst]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
  }
  return [list $leaf_hops $parent_hops [expr {round($length / double($dbu))}]]
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  lassign [scan_hop_figures $block] leaf_hops parent_hops length
  puts "scan reorder: before, $leaf_hops hops across leaf nets ($parent_hops across parent nets), $length um"

  for {set k 0} {$k <= $::scan_ring_chain} {incr k} {
    lassign [scan_trace $block $k] flops sink buffers
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set order [scan_leaf_order $flops]
    if {[llength $order] != [llength $flops]} {
      error "scan reorder: chain $k lost flops"
    }
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    $sink disconnect

    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $sink connect $previous

    # Buffers that placement put on the old hops now read or drive nothing and go.
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [$output getITermCount] <= 1} {
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0} {
          odb::dbNet_destroy $output
        }
      }
    }
  }

  lassign [scan_hop_figures $block] leaf_hops parent_hops length
  puts "scan reorder: after, $leaf_hops hops across leaf nets ($parent_hops across parent nets), $length um"
}
