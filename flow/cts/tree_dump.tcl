# Clock tree of the tree stage's database as a table, for the clock-tree picture
source flow/common/corners.tcl
read_db $::env(PNR_DIR)/5_cts.odb
set_thread_count $::env(THREADS)
load_corners {SS}
set ::clock_tree_built 1
read_constraints_clean cts
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TREE_TABLE) w]
puts $out "kind level name x y parent_x parent_y arrival_ps"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc arrival_ps {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} {
    return -1
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || [string is alpha $value]} {
    return -1
  }
  return [format %.1f $value]
}

# die and macro outlines, one corner in x y and the other in parent_x parent_y
set die [$block getDieArea]
puts $out "die 0 die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}] -1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "outline 0 [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] -1"
  }
}

# walk down from each clock port through buffers, inverters and clock gates
foreach port {clk_core clk_ring} {
  set box [[$block findBTerm $port] getBBox]
  set queue [list [list [[$block findBTerm $port] getNet] 0 [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level px py
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [center $inst] x y
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
        puts $out "$kind $level [$inst getName] $x $y $px $py [arrival_ps $iterm]"
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$level + 1}] $x $y]
          }
        }
      } else {
        set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "register"}]
        puts $out "$kind $level [$inst getName] $x $y $px $py [arrival_ps $iterm]"
      }
    }
  }
}
close $out
