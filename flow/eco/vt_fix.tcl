# Slew and hold repair by threshold-voltage swaps alone, on the ECO's routed database
#
# Sourced by flow/eco/vt_swap.tcl after its setup swaps, in the same session (SS and FF loaded,
# the ECO's extraction read). Like the setup swaps, each change here keeps the cell's footprint
# and pins, so no wire changes and the list of swaps is applied again by flow/eco/vt_apply.tcl.
#
# Slew: a pin over its limit on a net whose driver is the weaker part gets a faster driver
# (R or L to SL for a combinational cell; R to L for a flop, latch or clock gate, which the
# approved list bars from SL). A net whose wire makes the slew (a driver already at SL, or a
# BUFx16f at one end of a long scan-enable net) keeps its miss: only a new buffer and a new
# route clear it. A swap that takes a hold slack through the driver below the floor is undone.
#
# Hold: a path under the hold target gets slower cells on its data path, from its launching
# register to the cell ahead of the endpoint (SL to L, L to R), where the setup slack through the
# cell leaves room; a swap that does not raise the endpoint's hold slack, or that leaves less
# than the setup floor through the cell, is undone.

# flavour of a master name: R, L or SL
proc vt_flavour {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_renamed {name flavour} {
  regsub {_(R|L|SL)$} $name "_$flavour" renamed
  return $renamed
}

# flops, latches and clock gates, which may not be SLVT
proc vt_sequential {name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]
}

# the library cell of a master name, if it may be used
proc vt_usable {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  set cell [lindex $cells 0]
  if {[get_property $cell dont_use]} {
    return ""
  }
  return $cell
}

proc vt_swap_to {inst_name master_name} {
  set cell [vt_usable $master_name]
  if {$cell eq ""} {
    return 0
  }
  replace_cell [get_cells $inst_name] $cell
  return 1
}

# back to the master that the cell had, which was in use before this stage
proc vt_restore {inst_name master_name} {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master_name] 0]
}

proc vt_master_of {inst_name} {
  return [get_property [get_cells $inst_name] ref_name]
}

# worst slack of the timing arcs out of a cell (setup: max, hold: min), over the loaded corners
proc vt_cell_slack {inst_name min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction==output"] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# pins over the slew limit, from the violator report
proc vt_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set log [sta::redirect_string_end]
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc vt_slew_of {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

proc vt_repair_slew {hold_floor} {
  set swapped 0
  set undone 0
  set kept_misses 0
  foreach pin_name [vt_slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      incr kept_misses
      continue
    }
    set inst [get_full_name [get_cells -of_objects $drivers]]
    set old [vt_master_of $inst]
    set flavour [vt_flavour $old]
    if {[vt_sequential $old]} {
      set target [expr {$flavour eq "R" ? "L" : ""}]
    } else {
      set target [expr {$flavour ne "SL" && $flavour ne "" ? "SL" : ""}]
    }
    if {$target eq ""} {
      incr kept_misses
      continue
    }
    set before [vt_slew_of $pin_name]
    set hold_before [vt_cell_slack $inst min]
    if {![vt_swap_to $inst [vt_renamed $old $target]]} {
      incr kept_misses
      continue
    }
    if {[vt_slew_of $pin_name] >= $before || [vt_cell_slack $inst min] < min($hold_floor, $hold_before)} {
      vt_restore $inst $old
      incr undone
      incr kept_misses
      continue
    }
    incr swapped
  }
  return [list $swapped $undone $kept_misses]
}

# cells on the data path of the worst hold path to an endpoint, launching register first
proc vt_hold_path_cells {endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay min -to [get_pins $endpoint] -format full -digits 3
  set log [sta::redirect_string_end]
  set cells {}
  set endpoint_cell [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  foreach line [split $log "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {\s[\^v]\s(\S+)/[^/\s]+\s\((\S+)\)$} $line -> inst master]} {
      if {$inst ne $endpoint_cell && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc vt_hold_endpoints {target} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set name [get_full_name [[$path_end vertex] pin]]
    # an output port has no cell of its own to take a slower flavour
    if {[llength [get_pins -quiet $name]] == 1} {
      lappend endpoints $name
    }
  }
  return $endpoints
}

proc vt_endpoint_hold {endpoint} {
  return [get_property [get_pins $endpoint] slack_min]
}

proc vt_repair_hold {target setup_floor} {
  set swapped 0
  set missed {}
  foreach endpoint [vt_hold_endpoints $target] {
    set cells [vt_hold_path_cells $endpoint]
    # combinational cells first, the launching register last
    set ordered [concat [lrange $cells 1 end] [lrange $cells 0 0]]
    foreach inst $ordered {
      if {[vt_endpoint_hold $endpoint] >= $target} {
        break
      }
      # a step at a time, as long as the cell's setup slack allows
      while {[vt_endpoint_hold $endpoint] < $target} {
        set old [vt_master_of $inst]
        set flavour [vt_flavour $old]
        # a macro or a cell at R has no slower flavour
        if {![dict exists {SL L L R} $flavour] || [vt_cell_slack $inst max] < $setup_floor} {
          break
        }
        set target_flavour [dict get {SL L L R} $flavour]
        set hold_before [vt_endpoint_hold $endpoint]
        if {![vt_swap_to $inst [vt_renamed $old $target_flavour]]} {
          break
        }
        if {[vt_endpoint_hold $endpoint] <= $hold_before || [vt_cell_slack $inst max] < $setup_floor} {
          vt_restore $inst $old
          break
        }
        incr swapped
      }
    }
    if {[vt_endpoint_hold $endpoint] < $target} {
      lappend missed [list $endpoint [format %.1f [vt_endpoint_hold $endpoint]]]
    }
  }
  return [list $swapped $missed]
}
