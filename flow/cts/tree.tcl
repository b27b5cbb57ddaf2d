set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/4_place.odb
set_thread_count $::env(THREADS)

load_corners {SS FF}
read_constraints_clean cts
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM clock pins off the tree
# The tree builder would put the 14 macros on a tree of their own, clocked far from the
# registers. They are taken off clk_core here and hung on the register tree below, at a level
# that clocks them ahead of the registers.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# clock pins on the clock ports before the tree, to find any that the tree builder leaves open
set port_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match SDFH* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] in {clk_core clk_ring}} {
      lappend port_clock_pins [list $inst [$net getName]]
    }
  }
}

# register trees on clk_core and clk_ring
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# On the -nofsm netlist the tree builder left one gate copy's clock pin unconnected
# (plane[2].ingress.chunk_entry[2].answer_gate.gate_copy3, whose two registers were then
# unclocked). Such a pin goes on the nearest leaf net of its clock's tree, and the count is
# printed; the gate balancing of the next stage then times it like any other gate.
set reconnected 0
foreach item $port_clock_pins {
  lassign $item inst root
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  # a gate on the gates' tree (clkbuf_leaf_*_clk_core), a register on either
  set pattern [expr {[string match ICG* [[$inst getMaster] getName]] ? "clkbuf_leaf_*_$root" : "clkbuf_leaf_*_${root}*"}]
  set nearest NULL
  set nearest_distance 1e18
  foreach leaf [$block getInsts] {
    if {![string match $pattern [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    puts "ERROR tree: [$inst getName]/CLK is unconnected and $root has no leaf buffer"
    exit 1
  }
  $iterm connect [[$nearest findITerm Y] getNet]
  puts [format "tree: %s/CLK left unconnected by the tree builder, put on %s (%.1f um away)" [$inst getName] \
    [[[$nearest findITerm Y] getNet] getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  incr reconnected
}
puts "tree: $reconnected clock pins reconnected after the tree builder"

source flow/cts/gate_trees.tcl
collapse_gate_trees

# root buffers at the clock pins
# The ports are driven like any input (BUFx2), and their nets ran from the west edge to the
# tree's root in the die's middle, with 297 ps of slew at SS. A BUFx16f beside each pin drives
# that wire instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk_core clk_ring} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
  set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $port -location [list $x $y] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
}
source flow/cts/clock_wires.tcl
centre_trunk_buffers
centre_leaf_drivers
# The wires that the moves above made long get their repeaters here: on route-9, centred after
# the repeaters, clkbuf_0_clk_core stood 82 um from the last buffer of its chain from the root.
repeat_clock_wires

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/cts/lift_branches.tcl
lift_late_branches clk_core_root_buffer*
report_clock_skew -digits 1
report_clock_min_period

write_db $pnr/5_1_tree.odb
puts "tree: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"

