# Parasitics of the block for our own clock and slew reports
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set spef $::env(SPEF)
file mkdir [file dirname $spef]

# routing present
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "nets with routing: $routed, connected nets without routing: [llength $unrouted]"

# A database without routing is extracted from placement only when asked for, so that a
# report on estimated wires can never pass for one on the layout.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
if {$routed == 0 && !$estimate} {
  puts "ERROR extract: $::env(REPORT_DB) has no routing; set ESTIMATE=1 to estimate from placement"
  exit 1
}
if {$routed > 0 && [llength $unrouted] > 0} {
  puts "ERROR extract: [llength $unrouted] connected nets have no routing, first [lrange $unrouted 0 4]"
  exit 1
}

if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set source "extracted from routing with rcx_patterns.rules"
} else {
  # placement estimate, with clock wires on M5 as the flow assumes
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  suppress_message STA 1212
  foreach flavour {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_${release}.lib[expr {$group eq "SEQ" ? "" : ".gz"}]
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
  set source "ESTIMATED from placement (no routing in the database)"
}

set summary [open [file rootname $spef].txt w]
puts $summary "parasitics: $source, [file tail $::env(REPORT_DB)], $routed routed nets"
close $summary
puts "parasitics: $source, written to $spef"
