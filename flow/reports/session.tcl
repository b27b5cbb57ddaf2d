# One mode at one corner of the block, clocks propagated, on the parasitics from extract.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
read_db $::env(REPORT_DB)

# kit libraries at one corner
# One corner a session, since with several loaded a clock's latency mixes them. The fast corner
# ships two releases of the RVT simple gates, and we read the one that the other corners share.
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {R L SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# SPEF lines that name no pin of the design, by net
tee -quiet -variable spef_log "read_spef $::env(SPEF)"
set spef_misread [dict create]
foreach {-> net} [regexp -all -inline {STA-1652\][^\n]*pin (\S+):\d+ not found} $spef_log] {
  dict incr spef_misread $net
}
set parasitics_file [file rootname $::env(SPEF)].txt
set handle [open $parasitics_file]
set parasitics [string trim [read $handle]]
close $handle
if {[dict size $spef_misread]} {
  append parasitics "\nSPEF nodes of [dict size $spef_misread] nets name no pin, first [lindex [dict keys $spef_misread] 0]"
}

# The SDC counts port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# constraints as loaded
set sdc_copy $::env(REPORT_FILE).sdc
write_sdc $sdc_copy
set handle [open $sdc_copy]
set loaded_sdc [read $handle]
close $handle
file delete $sdc_copy

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1 (scan_en in
# shift), so the registers behind it would show no clock arrival. We lift such a hold for these
# reports, since the delays and slews of the clock network do not depend on it.
set held_ports {}
foreach {-> port} [regexp -all -inline -line {^set_case_analysis 1 \[get_ports \{?([^\}\]]+)\}?\]} $loaded_sdc] {
  lappend held_ports $port
}
proc open_gates_held {} {
  set count 0
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
        incr count
        break
      }
    }
  }
  return $count
}
set lifted {}
set held [open_gates_held]
foreach port $held_ports {
  if {$held == 0} {
    break
  }
  unset_case_analysis [get_ports $port]
  set now [open_gates_held]
  if {$now < $held} {
    lappend lifted $port
    set held $now
  } else {
    set_case_analysis 1 [get_ports $port]
  }
}

# Clock network of one clock, traced from its source through every cell whose output the
# timer counts as clock. Returns a dict: nets, cells {name kind}, sinks {pin kind}, pins.
# A dummy sink is a load cell whose outputs drive nothing, such as the tree builder's clkload cells.
proc clock_tree {clock} {
  set tree [dict create nets {} cells {} sinks {} pins {}]
  set queue {}
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      dict lappend tree pins $source
      lappend queue [get_nets [[[sta::sta_to_db_port [$source port]] getNet] getName]]
    } else {
      lappend queue [get_nets -of_objects $source]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    dict lappend tree nets $net
    foreach pin [get_pins -of_objects $net] {
      dict lappend tree pins $pin
      if {[$pin is_top_level_port] || ![$pin is_load]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set next {}
      set driven 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL}} {
          set driven 1
          if {[sta::is_clock $output]} {
            lappend next $output_net
          }
        }
      }
      if {[llength $next]} {
        if {[get_property $cell is_clock_gate]} {
          set kind gate
        } elseif {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        } else {
          set kind logic
        }
        dict set tree cells [get_full_name $cell] $kind
        lappend queue {*}$next
      } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict lappend tree sinks $pin macro
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend tree sinks $pin register
      } elseif {!$driven} {
        dict lappend tree sinks $pin dummy
      } else {
        dict lappend tree sinks $pin other
      }
    }
  }
  return $tree
}

# Tree nets with loads whose parasitics are missing, partly missing or misread
proc unannotated_nets {tree} {
  global spef_misread
  tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
  set missing [dict create]
  foreach name [split $annotation_log "\n"] {
    dict set missing [string trim $name] 1
  }
  set found {}
  foreach net [dict get $tree nets] {
    set name [get_full_name $net]
    if {[dict exists $spef_misread $name]} {
      lappend found $name
      continue
    }
    set loads 0
    set unannotated 0
    foreach pin [get_pins -of_objects $net] {
      if {[$pin is_load]} {
        incr loads
      } elseif {[dict exists $missing [get_full_name $pin]]} {
        set unannotated 1
      }
    }
    if {$loads && $unannotated} {
      lappend found $name
    }
  }
  return $found
}

proc ps {value} {
  return [format %.1f $value]
}

set report {}
proc line {text} {
  global report
  lappend report $text
  puts $text
}

proc finish {name failures summary} {
  global report mode corner
  line ""
  foreach failure $failures {
    line "FAIL $failure"
  }
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  line "$name $mode $corner: $verdict, $summary"
  set handle [open $::env(REPORT_FILE) w]
  puts $handle [join $report "\n"]
  close $handle
  exit [expr {[llength $failures] > 0}]
}
