# Scan chain stitching of wpe, by location, after global placement.
#
# Synthesis maps every flop to SDFHx1 with SE on scan_en and SI open. This script sorts the
# flops by the clock that reaches their CLK pin (through clock gates), builds chains 0 to 6
# from the clk_core flops and chain 7 from the clk_ring flops, and connects
#   scan_in[k] -> BUFx2 -> SI of the first flop, QN of each flop -> SI of the next,
#   QN of the last flop -> the existing port buffer of scan_out[k].
# SDFHx1 has only QN, so every flop in a chain inverts the shifted bit.
#
# Order: the clk_core flops are cut into seven horizontal bands of equal count, assigned to
# the chains in the order of their scan_in pins from north to south. Each band is split at
# its median height. A chain runs east through the lower half and back west through the
# upper half, column by column (columns about 20 flops tall, alternately up and down), so
# that both ends lie at the west edge, where the scan ports are. No chain ends on the first
# stage of a synchronizer, which would put an unsynchronized capture on scan_out.

set ::scan_core_chains 7
set ::scan_ring_chain 7
set ::scan_buffer BUFx2_ASAP7_75t_R

proc scan_clock_root {net} {
  # clock port that drives a net, through clock gates and buffers; "" if none
  set name [$net getName]
  if {[info exists ::scan_clock_memo($name)]} {
    return $::scan_clock_memo($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [scan_clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set ::scan_clock_memo($name) $root
  return $root
}

proc scan_port {block name k} {
  # bus bits keep the netlist's escaped brackets in the database
  foreach candidate [list "$name\\\[$k\\\]" "$name\[$k\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan stitch: no port $name\[$k\]"
}

proc scan_order {flops} {
  # flops: list of {inst x y}; returns the insts in chain order (east along the lower half,
  # west along the upper half)
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set by_y [lsort -real -index 2 $flops]
  set half [expr {$count / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order {}
  foreach part [list $lower $upper] direction {east west} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lsort -real [lmap flop $part {lindex $flop 1}]]
    set x_min [lindex $xs 0]
    set x_max [lindex $xs end]
    set columns [expr {max(1, [llength $part] / 20)}]
    set width [expr {max(1.0, ($x_max - $x_min) / double($columns))}]
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set column [expr {int(($x - $x_min) / $width)}]
      if {$direction eq "west"} {
        set column [expr {$columns - $column}]
      }
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $height $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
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

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [$db findMaster $::scan_buffer]
  set core {}
  set ring {}
  set other {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] already has SI connected"
    }
    lassign [$inst getLocation] x y
    set item [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    switch [scan_clock_root [[$inst findITerm CLK] getNet]] {
      clk_core {lappend core $item}
      clk_ring {lappend ring $item}
      default {lappend other [$inst getName]}
    }
  }
  if {[llength $other]} {
    error "scan stitch: [llength $other] flops on no known clock, first [lrange $other 0 4]"
  }

  # chains of clk_core in the order of their scan_in pins from north to south
  set pin_y {}
  for {set k 0} {$k < $::scan_core_chains} {incr k} {
    set bterm [scan_port $block scan_in $k]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_y [list $k [expr {[$box yMin] + [$box yMax]}]]
  }
  set chain_ids [lmap item [lsort -integer -decreasing -index 1 $pin_y] {lindex $item 0}]
  set by_y [lsort -real -decreasing -index 2 $core]
  set total [llength $by_y]
  set chains [dict create]
  for {set band 0} {$band < $::scan_core_chains} {incr band} {
    set first [expr {$band * $total / $::scan_core_chains}]
    set next [expr {($band + 1) * $total / $::scan_core_chains}]
    dict set chains [lindex $chain_ids $band] [scan_order [lrange $by_y $first [expr {$next - 1}]]]
  }
  dict set chains $::scan_ring_chain [scan_order $ring]

  dict for {k order} $chains {
    # scan_in[k] -> BUFx2 -> first SI
    set in_net [[scan_port $block scan_in $k] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${k}_buffer"]
    set head [odb::dbNet_create $block "scan_in_${k}_buffered"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $head
    lassign [[lindex $order 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    # the port buffer of scan_out[k] now reads the last flop
    set out_net [[scan_port $block scan_out $k] getNet]
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer eq ""} {
      error "scan stitch: scan_out\[$k\] has no driving buffer"
    }
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
    if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
    set last [lindex $order end]
    puts "scan chain $k: [llength $order] flops, first [[lindex $order 0] getName], last [$last getName]"
  }
  puts "scan stitch: [llength $core] clk_core flops in $::scan_core_chains chains, [llength $ring] clk_ring flops in chain $::scan_ring_chain"
}
