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
# Scan inputs stay unconnected until the chains are stitched. Those pins are counted apart,
# every other unconstrained endpoint stops the flow.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained {}
set floating 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [get_nets -quiet -of_objects $pin] eq "NULL"} {
      incr floating
    } else {
      lappend unconstrained $name
    }
  } elseif {[regexp {unclocked|no clock} $line]} {
    puts "ERROR place: $line"
    exit 1
  }
}
puts "unconstrained endpoints: [llength $unconstrained], unconnected pins left out: $floating"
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

# wire models; the kit's clock wire estimate is far above the M5 that the tree will use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
tee -variable gpl_log {global_placement -timing_driven -density 0.60}
set gpl_overflow NA
foreach line [split $gpl_log "\n"] {
  if {[regexp {^\s*(\d+)\s*\|\s*([0-9.]+)\s*\|} $line -> iteration overflow]} {
    set gpl_overflow $overflow
  }
}

# electrical repair; new buffers need their supplies
estimate_parasitics -placement
repair_design
global_connect

# legal placement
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
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# routing demand
tee -variable grt_log {global_route -allow_congestion -congestion_report_file $pnr/4_place_congestion.rpt}
set grt_overflow NA
foreach line [split $grt_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
    set grt_overflow $overflow
  }
}

tee -variable area_log report_design_area
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_log -> cell_area utilization

write_db $pnr/4_place.odb
save_image -width 900 $pnr/4_place.png

set memory_kb 0
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> memory_kb
close $status
set figures [open $pnr/4_place.json w]
puts $figures "{"
puts $figures "  \"wns_ps\": [format %.1f $wns],"
puts $figures "  \"tns_ps\": [format %.1f $tns],"
puts $figures "  \"gpl_overflow\": \"$gpl_overflow\","
puts $figures "  \"grt_overflow\": \"$grt_overflow\","
puts $figures "  \"design_area_um2\": $cell_area,"
puts $figures "  \"utilization_pct\": $utilization,"
puts $figures "  \"instances\": [llength [[ord::get_db_block] getInsts]],"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}],"
puts $figures "  \"peak_memory_mb\": [expr {$memory_kb / 1024}]"
puts $figures "}"
close $figures
