# Heavy clock-tree nets, split in the ECO
#
# Uses sta_pin and clock_loads from flow/cts/clock_wires.tcl, which the ECO sources first, and
# split_loads from flow/eco/common.tcl.
#
# The tree builder can hang up to eleven leaf buffers on one BUFx16f at level 7 of the register
# tree: on signoff-4 the eight leaf-buffer inputs of clknet_7_64__leaf_clk_core_regs had 104.1
# ps of slew at TT against the 60 ps of the SDC, and cts-8 had the same shape on the net of
# clkbuf_leaf_192 to _202_clk_core_regs (64.8 ps on estimated wires). A tree net that drives
# only buffers, at least clock_split_min_loads of them, and whose worst input among them has more
# than clock_split_slew_ps of slew on the parasitics in force (55 ps at SS, against 60 ps at TT,
# where the tree's slew is about the same), gets a second driver of the same
# cell on the same input net, which takes the half of its loads that lies farther along the
# longer side of their box. Each half then carries about half the pin and wire load.
#
# The copy stands midway between the driver and the centre of that half. Placed at the centre
# itself (signoff-8), it put the whole distance on its input net, which already carried the
# driver and its siblings: clkbuf_7_64__f_clk_core_regs_split stood at the west edge, 54 um from
# the level-6 buffer that feeds it, with 78.2 ps at its input at TT, and the split of
# clkbuf_4_9_0_clk_core_regs had 90.0 ps at its input, 73 um from its feed, both against 60 ps.
# Midway, the input branch and the copy's own wire each carry half of that distance, and the
# wire's delay and slew grow with the square of its length.
set clock_split_slew_ps 55
set clock_split_min_loads 4
proc heavy_clock_nets {} {
  # drivers of the tree nets to split, judged on the parasitics in force
  set block [ord::get_db_block]
  set heavy {}
  foreach driver [$block getInsts] {
    set name [$driver getName]
    if {![string match clkbuf_* $name] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    set count 0
    set worst 0.0
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
        break
      }
      incr count
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$buffers_only && $count >= $::clock_split_min_loads && $worst > $::clock_split_slew_ps} {
      lappend heavy [list $driver $worst]
    }
  }
  return $heavy
}

proc split_clock_nets {heavy} {
  # heavy: {driver worst_slew} pairs from heavy_clock_nets
  set block [ord::get_db_block]
  set split 0
  foreach item $heavy {
    lassign $item driver worst
    set name [$driver getName]
    set net [[$driver findITerm Y] getNet]
    set loads [clock_loads $net]
    lassign [split_loads $driver $loads "${name}_split" "[$net getName]_split"] copy moved
    puts [format "clock net split: %s drove %d buffers, worst input %.1f ps; %d moved to %s" [$net getName] \
      [llength $loads] $worst $moved [$copy getName]]
    incr split
  }
  puts "clock nets split: $split"
  return $split
}
