# Procedures shared by the ECO stages on the routed database (flow/eco/eco.tcl, flow/eco/fix.tcl)
# and the threshold-voltage stage (flow/eco/vt_swap.tcl); flow/common/corners.tcl comes first.

# SS and FF with the flow's SDC and propagated clocks, the approved list's bars, the kit's layer
# values with the clock estimated on M5, and the route stage's layers. With an extraction (spef),
# every net is estimated from placement, the extraction replaces the estimate on every net that
# it holds, and the SDC is read after it and the extraction once more, as sign-off does: the
# SDC's port budgets take their reference register from the clock arrivals in force when it is
# read (at_mean_arrival), and on signoff-13 sign-off's worst setup path was an input port's
# (wm1_wready to the enable of master[1].write_master.w_hold_gate.gate_copy2, -17.1 ps at SS,
# reference plane[1].ingress.buffer_data[944] at 532.7 ps), where the vt stage, which had read
# its SDC ahead of the extraction, saw +0.5 ps at its worst endpoint.
proc load_routed_timing {stage {spef ""}} {
  load_corners {SS FF}
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {$spef ne ""} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_constraints_clean $stage
  set_propagated_clock [all_clocks]
  load_dont_use
  if {$spef ne ""} {
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  }
}

# The kit's extraction rules hold one process corner, so both corners read the same SPEF. The
# database is written and extracted in a session of its own (flow/eco/extract.tcl), since an
# extraction in this session would take the router's patch shapes off every wire.
proc extract_routing {odb spef} {
  write_db $odb
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD) -no_init -exit flow/eco/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# WNS and TNS of setup and hold at SS and FF. After replace_cell the timer's store of worst
# slacks can be stale (on signoff-10's database it read -1196.4 ps at SS after the vt stage's
# hold swaps, where report_checks in the same session read -51.1 ps), so delays are computed
# again in full first.
proc slack_figures {} {
  sta::delays_invalid
  set figures {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures ${check}_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
      dict set figures ${check}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  return $figures
}

proc electrical_misses {} {
  tee -quiet -variable log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)} $log]
}

# snapshot of cells (master and location) and of each net's pins, against which changed_nets
# finds what the repairs changed
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  set block [ord::get_db_block]
  set ::masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::net_pin_sets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::net_pin_sets [$net getName] [net_pins $net]
    }
  }
}

proc inst_changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::masters $name]
                || [dict get $::masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# nets changed since the snapshot: new nets, nets whose pins differ, and the nets of new,
# resized or moved cells
proc changed_nets {} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {![inst_changed $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::net_pin_sets $name] || [dict get $::net_pin_sets $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Extraction writes a net whose driver has moved off its wires with an empty *CONN section,
# which the SPEF reader rejects, and a net whose pins have changed does not match its old
# wires, so changed nets lose their wires ahead of each extraction and route.
proc take_off_changed_wires {} {
  set block [ord::get_db_block]
  set changed [changed_nets]
  set cleared 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return [list [dict size $changed] $cleared]
}

# A second driver of the same cell on the driver's input net takes the half of the loads that
# lies farther along the longer side of their box, and stands midway between the driver and the
# centre of that half (flow/eco/split_clock.tcl gives the reason). loads: {iterm x y} triples.
# Returns the new instance and the number of loads moved.
proc split_loads {driver loads copy_name copy_net_name} {
  set block [ord::get_db_block]
  set input [[$driver findITerm A] getNet]
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  # the half farther from the driver moves
  lassign [$driver getLocation] dx dy
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set d_low [expr {abs([lindex $low 0 $axis] - ($axis == 1 ? $dx : $dy))}]
  set d_high [expr {abs([lindex $high end $axis] - ($axis == 1 ? $dx : $dy))}]
  set moving [expr {$d_high >= $d_low ? $high : $low}]
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block $copy_net_name]
  $copy_net setSigType [[[$driver findITerm Y] getNet] getSigType]
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set x_sum 0
  set y_sum 0
  foreach load $moving {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr x_sum $x
    incr y_sum $y
  }
  set mx [expr {($dx + $x_sum / [llength $moving]) / 2}]
  set my [expr {($dy + $y_sum / [llength $moving]) / 2}]
  $copy setLocation $mx $my
  $copy setPlacementStatus PLACED
  return [list $copy [llength $moving]]
}

# Hold repair inserts BUFx2 alone, as at the tree stage: every other buffer, inverter and delay
# cell is barred while it runs.
proc bar_hold_buffers {} {
  set ::hold_barred {}
  foreach cell [get_lib_cells -quiet {*/BUF* */INV* */HB*}] {
    if {![string match BUFx2_ASAP7_75t_R [get_name $cell]] && ![get_property $cell dont_use]} {
      lappend ::hold_barred $cell
    }
  }
  set_dont_use $::hold_barred
}

proc free_hold_buffers {} {
  unset_dont_use $::hold_barred
}

# Setup repair by sizing, buffering and cloning, and hold repair by BUFx2 alone; each returns its
# seconds. The buffer cap ends hold repair with RSZ-0060, an error, and the stage goes on with
# what was inserted by then.
proc repair_setup {margin iterations} {
  set started [clock seconds]
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $margin -max_iterations $iterations -verbose
  return [expr {[clock seconds] - $started}]
}

proc repair_hold {margin buffer_percent} {
  bar_hold_buffers
  set started [clock seconds]
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  free_hold_buffers
  return [expr {[clock seconds] - $started}]
}

# Legalization of new, resized and moved cells only: every other placed cell is locked around
# the detailed placement. Returns the number of cells added and of cells resized or moved.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[inst_changed $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set added 0
  foreach inst $changed {
    if {![dict exists $::masters [$inst getName]]} {
      incr added
    }
  }
  return [list $added [expr {[llength $changed] - $added}]]
}

# Guides of the nets that a stage leaves alone
# A full global route gives every net new guides. eco-15 routed every signal net again on a full
# global route of route-13's placement and its clock edits, and read setup -125.7 ps at SS on
# its extraction, where its repair had reached -39.2 ps with route-13's wires in force (which
# nets moved was not traced). A stage now keeps the guides that the previous route followed for
# every net that it does not change, and takes the global route's guides only for the nets that
# it changes and for nets that had no wire. save_guides
# reads them before the wires come off: {net {layer via_layer x_min y_min x_max y_max congested
# jumper to_term} ...} for every signal net that has a wire and guides.
proc save_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# After the incremental global route: every saved net that the stage has not changed (changed: a
# dict keyed by net name, as changed_nets gives) gets its saved guides back. Returns the nets
# and guides restored and the number of those nets whose global-route guides had differed from
# the saved ones; a saved net that the database no longer holds is an error.
proc guide_boxes {net} {
  lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc restore_guides {saved changed} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set nets 0
  set guides 0
  set differed 0
  dict for {name list} $saved {
    if {[dict exists $changed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "restore_guides: net $name is no longer in the database"
    }
    if {[guide_boxes $net] ne [lsort [lmap item $list {list [lindex $item 0] {*}[lrange $item 2 5]}]]} {
      incr differed
    }
    $net clearGuides
    foreach item $list {
      lassign $item layer via x0 y0 x1 y1 congested jumper to_term
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set box [odb::new_Rect $x0 $y0 $x1 $y1]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
      odb::delete_Rect $box
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
      incr guides
    }
    incr nets
  }
  return [list $nets $guides $differed]
}

# Detailed route on kept wires
# A detailed route of a database whose untouched nets keep their wires can stop with DRT-1231,
# a pin without an access point, on a net that nothing touched: on route-7's own database,
# unchanged, it stopped at 70% of its first iteration on plane[1].ingress.chunk_next[3][4]$_DFFE_PP_/SE
# (8 threads), with and without -no_pin_access. The net of that pin then loses its wire, keeps
# its guides, and the route runs again, up to max_attempts times; a stop for any other reason,
# or the last attempt's, ends the stage. Returns the attempts and the nets so taken off.
proc route_on_kept_wires {drc_report max_attempts} {
  set block [ord::get_db_block]
  set attempts 0
  set nets {}
  while 1 {
    incr attempts
    set started [clock seconds]
    # Placement is the same in every attempt, so a later attempt takes the access points that
    # the first one wrote to the database (-no_pin_access): in our trial of the repair stage on
    # signoff-11's database, pin access took 12 of the 18 minutes up to the first stop.
    set access [expr {$attempts > 1 ? "-no_pin_access" : ""}]
    # tee takes its command as a list, without substitution
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$access]} message]
    puts "detailed route, attempt $attempts: [expr {$failed ? "stopped ($message)" : "done"}], [expr {[clock seconds] - $started}] s"
    if {!$failed} {
      return [list $attempts $nets]
    }
    # threads that run side by side can each report a pin before the router stops
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $route_log]]
    if {$attempts >= $max_attempts || [llength $pins] == 0} {
      error "detailed route stopped in attempt $attempts: $message"
    }
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      # the router prints the database's own name, escapes and all
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route stopped on $pin, which is not a connected pin of the database"
      }
      set net [$iterm getNet]
      puts "DRT-1231 on $pin: the wire of [$net getName] comes off ([llength [$net getGuides]] guides kept)"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
  }
}

# The detailed route of a stage on kept wires, its checks and the timing on its extraction:
# returns a dict of figures (route_attempts, access_nets, detailed_route_seconds,
# router_violations, unrouted_nets, after, electrical_misses_after). The routed database stays
# as <pnr>/<stage>_routed.odb until keep_routed_database.
proc route_and_extract {pnr stage} {
  set started [clock seconds]
  lassign [route_on_kept_wires $pnr/${stage}_drc.rpt 12] attempts access_nets
  set result [dict create route_attempts $attempts access_nets $access_nets \
    detailed_route_seconds [expr {[clock seconds] - $started}] \
    router_violations [router_violations $pnr/${stage}_drc.rpt] unrouted_nets [unrouted_nets]]
  puts "unrouted signal nets: [dict get $result unrouted_nets], router violations: [dict get $result router_violations],\
    route attempts: $attempts, nets taken off for pin access: $access_nets"
  extract_routing $pnr/${stage}_routed.odb $pnr/${stage}.spef
  dict set result after [slack_figures]
  dict set result electrical_misses_after [electrical_misses]
  puts "after: [dict get $result after], electrical misses [dict get $result electrical_misses_after]"
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  return $result
}

# the route's figures for the stage's JSON
proc routed_pairs {routed} {
  set pairs {}
  foreach key {route_attempts router_violations unrouted_nets detailed_route_seconds electrical_misses_after} {
    lappend pairs $key [dict get $routed $key]
  }
  lappend pairs nets_off_for_pin_access [llength [dict get $routed access_nets]]
  dict for {key value} [dict get $routed after] {
    lappend pairs after_$key $value
  }
  return $pairs
}

# The routed database was written ahead of its extraction: it becomes the stage's database, or,
# with a net unrouted or a router marker left, <stage>_failed.odb and the stage fails.
proc keep_routed_database {pnr stage routed} {
  set name [string range $stage 2 end]
  if {[dict get $routed unrouted_nets] > 0 || [dict get $routed router_violations] > 0} {
    file rename -force $pnr/${stage}_routed.odb $pnr/${stage}_failed.odb
    puts "ERROR $name: [dict get $routed unrouted_nets] nets without wires, [dict get $routed router_violations] router violations"
    exit 1
  }
  file rename -force $pnr/${stage}_routed.odb $pnr/${stage}.odb
}

proc router_violations {drc_report} {
  set handle [open $drc_report]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# a stage's figures as JSON: pairs of key and value, the values numbers
proc write_figures {file pairs} {
  set handle [open $file w]
  set lines {}
  foreach {key value} $pairs {
    lappend lines "  \"$key\": $value"
  }
  puts $handle "{\n[join $lines ",\n"]\n}"
  close $handle
}
