set start [clock seconds]
set pnr $::env(PNR_DIR)
read_db $pnr/3_pdn.odb
set_thread_count $::env(THREADS)

# slow corner libraries
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Every warning while the SDC is read stops the flow, so that a constraint that matches
# nothing is caught here and not at sign-off.
proc read_constraints {} {
  read_sdc $::env(SDC)
}
tee -variable sdc_log read_constraints
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log line]} {
  puts "ERROR place: the SDC did not read clean: $line"
  exit 1
}

# Scan inputs stay unconnected until the chains are stitched, and an input that the SDC bounds
# with set_max_delay alone (the asynchronous resets) has no arrival here, though sign-off
# times it. Both are counted apart, every other unconstrained endpoint stops the flow.
set bounded_ports {}
set handle [open $::env(SDC)]
foreach {-> ports} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports \{([^\}]*)\}\]} [read $handle]] {
  lappend bounded_ports {*}$ports
}
close $handle
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained {}
set floating 0
set bounded 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      incr floating
    } elseif {[get_full_name $net] in $bounded_ports} {
      incr bounded
    } else {
      lappend unconstrained $name
    }
  } elseif {[regexp {unclocked|no clock} $line]} {
    puts "ERROR place: $line"
    exit 1
  }
}
puts "unconstrained endpoints: [llength $unconstrained], unconnected input pins: $floating, bounded by set_max_delay alone: $bounded"
if {[llength $unconstrained] > 0} {
  puts "ERROR place: [llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
  exit 1
}

# approved cell list
set dont_use_count 0
set handle [open $::env(DONT_USE_FILE)]
foreach name [split [read $handle] "\n"] {
  if {$name ne "" && ![string match "#*" $name]} {
    set_dont_use [get_lib_cells -quiet $name]
    incr dont_use_count
  }
}
close $handle
puts "dont_use: $dont_use_count cells"

# Wire models. Clock wires are estimated on M5, where the tree will run, since the kit's
# figure (51 ohm/um) is far above M5's 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement is not timing-driven: on this netlist its first reweighting spends over
# eight minutes in the resizer's rebuffering and does not finish. Setup is repaired once the
# clock tree is built.
tee -variable gpl_log {global_placement -density 0.60}
set gpl_overflow NA
foreach line [split $gpl_log "\n"] {
  if {[regexp {^\s*(\d+)\s*\|\s*([0-9.]+)\s*\|} $line -> iteration overflow]} {
    set gpl_overflow $overflow
  }
}

# scan chains, stitched by location now that the flops have their global positions
source flow/scan/stitch.tcl
scan_stitch

# High-fanout nets (scan_en reaches every scan flop) stall repair_design for many minutes, so
# each gets a fanout tree first: one BUFx4 for each square of the core that holds about 100
# of its loads, placed at their centre. Grouping by name instead left leaf nets across the die.
# insert_buffer numbers the buffer and the net alike, so the two take different stems.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name $source]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 1000 || $name in $clock_nets} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set side [expr {int(sqrt(double([$core dx]) * [$core dy] * 100 / [llength $loads]))}]
  set groups [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {($x - [$core xMin]) / $side}] [expr {($y - [$core yMin]) / $side}]" $iterm
  }
  dict for {square members} $groups {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach iterm $members {
      lappend pins [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members]
    set location [list [expr {$x_sum / $count / double($dbu)}] [expr {$y_sum / $count / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -load_pins $pins -location $location \
      -buffer_name ${name}_fanout_buffer -net_name ${name}_fanout
  }
  puts "fanout tree: $name, [llength $loads] loads in [dict size $groups] groups"
}

# clock gates cloned per register cluster
# The tree builder clocks every gate from the upper tree and gives each gated net a tree of its
# own, so a gate with 300 registers is clocked about four levels ahead of the registers that
# launch its enable. Each gate is copied until no copy has more than gate_fanout registers, and
# every copy sits at the centre of its own cluster, so that the gate clock lands one level above
# its registers.
# A cluster is also split while it spans more than gate_span_um: on signoff-2 one copy served 24
# registers spread over 70 x 60 um, and its leaf net reached 223 ps of slew.
set gate_fanout 24
set gate_span_um 20
proc split_cluster {loads limit span} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $limit && max($width, $height) <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_cluster [lrange $sorted $half end] $limit $span]]
}

set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set clusters [split_cluster $loads $gate_fanout [expr {$gate_span_um * $dbu}]]
  set index 0
  foreach cluster $clusters {
    set x_sum 0
    set y_sum 0
    foreach load $cluster {
      incr x_sum [lindex $load 1]
      incr y_sum [lindex $load 2]
    }
    set count [llength $cluster]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType [$output getSigType]
      [$copy findITerm GCLK] connect $net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $clones copies added, at most $gate_fanout registers and $gate_span_um um each"

# a buffer at each port, then electrical repair, then supplies for the new buffers
source flow/common/ports.tcl
set port_buffers [buffer_ports port_buffer_]
estimate_parasitics -placement
repair_design
global_connect

# legal placement
detailed_placement

# setup repair on placement wires, so that the placed slack is judged after sizing and buffering
# of the long nets; the clock tree stage repairs again with real clock arrivals
estimate_parasitics -placement
# The port buffers are kept from this repair, which removes buffers that it finds needless, and
# only from it: kept from changes for good, they left the clock stage's hold repair (cts.tcl)
# unable to put a buffer on the port's net (RSZ-3009 on pl2_tuser[61], our first run with them).
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
repair_timing -setup -skip_pin_swap -setup_margin 0 -max_passes 200
foreach buffer $port_buffers {
  $buffer setDoNotTouch 0
}
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "ERROR place: $loose supply pins unconnected"
  exit 1
}

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

tee -variable area_log report_design_area
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_log -> cell_area utilization

# placement density over the macros, without the grid
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $pnr/4_place.png

set memory_kb 0
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> memory_kb
close $status
set figures [open $pnr/4_place.json w]
puts $figures "{"
puts $figures "  \"wns_ps\": [format %.1f $wns],"
puts $figures "  \"tns_ps\": [format %.1f $tns],"
puts $figures "  \"gpl_overflow\": \"$gpl_overflow\","
puts $figures "  \"design_area_um2\": $cell_area,"
puts $figures "  \"utilization_pct\": $utilization,"
puts $figures "  \"instances\": [llength [$block getInsts]],"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}],"
puts $figures "  \"peak_memory_mb\": [expr {$memory_kb / 1024}]"
puts $figures "}"
close $figures

write_db $pnr/4_place.odb
