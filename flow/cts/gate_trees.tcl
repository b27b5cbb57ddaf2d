# Gate trees of one buffer
#
# Placement splits each clock gate into copies of at most 24 registers within 20 um. The tree
# builder still gives each copy's output a tree of two levels (one BUFx16f driving two more), so
# that the copy sits two buffers above its registers and is clocked about 70 ps before them at
# SS. Its enable check is made at that early edge: on cts-5 the write masters' gate copies
# missed setup by up to 37.6 ps, their enables coming from the AXI wready inputs. Here each such
# tree becomes one BUFx16f at its registers' centre, so that the gate is clocked one buffer
# later. The gate balancing of the next stage then sets the group's arrival by buffers ahead of
# the gate's clock pin.

set gate_tree_max_sinks 32

proc clock_subtree {net} {
  # register clock pins, buffers and other loads below a clock net, through its buffers
  set buffers {}
  set sinks {}
  set other 0
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks $iterm
      } elseif {[string match BUF* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr other
      }
    }
  }
  return [list $sinks $buffers $other]
}

proc collapse_gate_trees {} {
  set block [ord::get_db_block]
  set collapsed 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set first [[lindex $loads 0] getInst]
    if {![string match BUF* [[$first getMaster] getName]]} {
      continue
    }
    # the buffers and register clock pins below the first buffer
    lassign [clock_subtree [[$first findITerm Y] getNet]] sinks buffers other
    if {[llength $buffers] == 0 || $other > 0 || [llength $sinks] > $::gate_tree_max_sinks} {
      continue
    }
    set first_net [[$first findITerm Y] getNet]
    set x_sum 0
    set y_sum 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
    }
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    foreach iterm $sinks {
      $iterm connect $first_net
    }
    $first setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
    incr collapsed
  }
  puts "gate trees: $collapsed collapsed to one buffer, $removed buffers removed"
}
