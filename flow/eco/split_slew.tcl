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
