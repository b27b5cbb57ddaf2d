# Nets over the slew limit on the extracted routing, split in the repair stage
#
# repair_design judges a net's slew on its own estimate of the wire, and a wide net of many
# loads can be well over the limit on its routed wire while the estimate passes: on fix-2 the 24
# pins left over the limit after the route (8 at SS, 24 at FF) were all on two scan-enable nets of
# clock-gate copies, each driven by a BUFx16f at SL already (load_slew7853: 38 loads, 35.5 fF of
# wire, 339.3 ps at SS against 320 ps; wire15914), and repair_design on the same extraction, run
# in our own session, found 4 slew violations elsewhere and left both nets as they were.
#
# A net with a pin over the limit on the parasitics in force, driven by one buffer and with at
# least slew_split_min_loads loads, gets a second buffer of the same cell on the driver's input
# net, which takes the half of the loads that lies farther along the longer side of their box,
# placed midway between the driver and the centre of that half (as split_clock_nets does for
# the clock tree, flow/eco/split_clock.tcl; split_loads in flow/eco/common.tcl). Each half then
# carries about half the pin and wire load.
set slew_split_min_loads 4

# nets with a pin over the slew limit, from the violator report (the report's lines as
# vt_slew_violators in flow/eco/vt_fix.tcl reads them)
proc slew_violator_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin_name [vt_slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_slew_nets {nets} {
  set block [ord::get_db_block]
  set split 0
  set kept {}
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [$net getBTermCount] > 0 || ![string match BUF* [[$driver getMaster] getName]]
        || [llength $loads] < $::slew_split_min_loads || [[$driver findITerm A] getNet] eq "NULL"} {
      lappend kept [$net getName]
      continue
    }
    set name "[$driver getName]_slew_split"
    lassign [split_loads $driver $loads $name "[$net getName]_slew_split"] copy moved
    puts [format "slew split: %s (%s, %d loads): %d loads moved to %s" [$net getName] \
      [[$driver getMaster] getName] [llength $loads] $moved $name]
    incr split
  }
  puts "slew split: $split nets split, [llength $kept] kept: $kept"
  return $split
}

# Clock-tree nets over the margin on the ECO's wires
# The tree is built to the clock-path limit at SS on estimated wires, and the ECO splits tree nets
# of four or more buffer loads on the route stage's extraction (heavy_clock_nets,
# flow/eco/split_clock.tcl). On route-13's extraction 23 tree pins were over 60 ps at SS, worst
# 96.7 ps at clkbuf_0_plane[0].ingress.egress_clk/A, the single load of a clock gate's output
# (an ICGx1 with a long wire to its gated tree), and others on nets of two buffers. Here every
# clock net with a load over clock_split_slew_ps on the ECO's extraction gets a larger driver, the
# drive that scales its strength by the slew's excess, within its family, flavour and the
# approved list; the net keeps its loads, so that its routed wire stays a fair measure of it.
#
# Sizing, not a split: on eco-15's database the level-1 register-tree net
# clknet_1_1_0_clk_core_regs is routed over 99 um (a detour on M4 to M7; its twin
# clknet_1_0_0_clk_core_regs takes 49 um), 77.5 ps at the inputs of its two buffers at SS. Its
# driver sized from BUFx12 to BUFx24 on that routed wire moved the late arrival at
# clkbuf_2_2_0_clk_core_regs/Y by 2.9 ps (299.9 to 297.0 ps at SS). The same net with its wire
# taken off and timed on the placement estimate, as this stage times every changed net until its
# route, read 247.4 ps there, 52.5 ps earlier, while clkbuf_2_0_0_clk_core_regs/Y of the other
# half moved 8.3 ps (tree probe of our session, not part of the flow). fix-5 split the net that
# way ahead of its repairs, saw hold at SS move from -0.4 to -27.0 ps (TNS -10.6 ns), found 1,496
# hold endpoints and inserted 778 hold buffers (1,164 cells in all), and its route stopped at
# 9,720 router violations; its routed nets, extracted, read setup -50.0 ps at SS against the
# -22.2 ps that repair had reached on the estimate. The repair stage therefore sizes the tree's
# drivers after its setup and hold repairs (flow/eco/fix.tcl). The stage so ordered, run up to
# its legalization on eco-15 in our session, repaired hold on 524 endpoints with 632 buffers,
# and read setup -27.1 ps at SS, hold +12.4 ps at SS and +4.6 ps at FF after the tree mend (15
# drivers sized), 772 cells added in all.
proc tree_slew_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getBTermCount] > 0} {
      continue
    }
    set driver ""
    set loads 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    if {$driver ne "" && $worst > $::clock_split_slew_ps} {
      lappend found [list $driver $net $loads $worst]
    }
  }
  return $found
}

proc stronger_master {master ratio} {
  # same family and flavour: the smallest drive at least ratio times the present one, else the largest
  if {![regexp {^(BUF|ICG)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> family drive flavour]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" $name -> size] && $size > $drive
        && ![get_property $cell dont_use]} {
      lappend sizes [list $size $name]
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  set sizes [lsort -integer -index 0 -unique $sizes]
  set choice [lindex $sizes end 1]
  foreach item $sizes {
    if {[lindex $item 0] >= $drive * $ratio} {
      set choice [lindex $item 1]
      break
    }
  }
  return [[ord::get_db] findMaster $choice]
}

proc repair_tree_slew {items} {
  set sized 0
  set kept {}
  foreach item $items {
    lassign $item driver net loads worst
    set name [$driver getName]
    set master [$driver getMaster]
    set stronger [stronger_master $master [expr {$worst / double($::clock_split_slew_ps)}]]
    if {$stronger eq ""} {
      lappend kept $name
      puts [format "tree slew: %s (%s, %d loads, worst %.1f ps) has no stronger cell" [$net getName] [$master getName] $loads $worst]
      continue
    }
    $driver swapMaster $stronger
    puts [format "tree size: %s from %s to %s (%d loads, worst %.1f ps)" $name [$master getName] [$stronger getName] $loads $worst]
    incr sized
  }
  puts "tree nets: $sized drivers sized up, [llength $kept] kept: $kept"
  return $sized
}
