# Utilization and instance counts by class, from the database alone
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(UTILIZATION_MAX_PCT)

proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# clock cells: buffers, inverters and clock gates reached from the clock nets
set clock_cells [dict create]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# instance classes
# Clock buffers include the tree builder's dummy loads. Hold buffers are found by the name
# that the resizer gives them.
set classes {logic flop clock_gate clock_buffer hold_buffer tap decap filler macro}
set counts [dict create]
set areas [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[string match DECAP* $name]} {
    set class decap
  } elseif {[$master isFiller]} {
    set class filler
  } elseif {[string match ICG* $name]} {
    set class clock_gate
  } elseif {$clocked} {
    set class flop
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set class clock_buffer
  } elseif {[string match hold* [$inst getName]]} {
    set class hold_buffer
  } else {
    set class logic
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Fillers only pad the rows, so they stay out of the cell area.
set core [area [$block getCoreArea]]
set macro_area [dict get $areas macro]
# Decap cells fill gaps after routing as the fillers do, so both stay out of the figure, as they
# do in the sign-off command's.
set cell_area 0.0
foreach class $classes {
  if {$class ni {macro filler decap}} {
    set cell_area [expr {$cell_area + [dict get $areas $class]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
set cell_only [expr {100.0 * $cell_area / $core}]
set free [expr {100.0 * $cell_area / ($core - $macro_area)}]

set report {}
lappend report "utilization report"
lappend report "database $::env(REPORT_DB)"
lappend report ""
lappend report [format "core area              %10.1f um2 (die %.1f um2)" $core [area [$block getDieArea]]]
lappend report [format "macro area             %10.1f um2" $macro_area]
lappend report [format "standard-cell area     %10.1f um2 (fillers and decaps excluded)" $cell_area]
lappend report [format "cells and macros       %9.1f %% of the core" $utilization]
lappend report [format "standard cells alone   %9.1f %% of the core, %.1f %% of the core outside the macros" $cell_only $free]
lappend report ""
lappend report [format "%-14s %9s %12s" class instances "area um2"]
set total 0
foreach class $classes {
  lappend report [format "%-14s %9d %12.1f" [string map {_ " "} $class] [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
}
lappend report [format "%-14s %9d" total $total]
lappend report ""
if {$utilization > $limit} {
  lappend report "FAIL utilization [format %.1f $utilization] % is above $limit %"
}
set verdict [expr {$utilization > $limit ? "FAIL" : "PASS"}]
lappend report [format "utilization: %s, %.1f %% cells and macros, %.1f %% standard cells, limit %s %%, %d instances" \
  $verdict $utilization $cell_only $limit $total]

puts [join $report "\n"]
set handle [open $::env(REPORT_FILE) w]
puts $handle [join $report "\n"]
close $handle
exit [expr {$verdict eq "FAIL"}]
