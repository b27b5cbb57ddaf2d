set start [clock seconds]
set pnr $::env(PNR_DIR)
read_db $pnr/$::env(FINAL_FROM).odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# filler
# The kit's fill list. Decaps cover the wide gaps in few instances, and with the plain fillers
# alone the count grows about fivefold. The placer matches each gap to the threshold implant
# of its neighbours, so every flavour in use needs its own.
set fill_masters {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILLER_ $fill_masters
global_connect

# every row full
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master getName] in $fill_masters} {
    incr fill_count
  }
}
set empty_um2 [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts "filler: $fill_count cells, [format %.3f $empty_um2] um2 of rows left empty"
if {abs($empty_um2) > 0.001} {
  puts "ERROR final: rows are not completely filled"
  exit 1
}

check_placement -verbose

# supply pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "ERROR final: $loose supply pins unconnected"
  exit 1
}

# Router check with the fill in, on request, since on this block it grew past 16 GB. The decaps
# carry M1 shapes of their own, which can break spacing to the pin access that the router made
# beside them, so a marker on a fill cell stops the stage. Markers without one are routing's
# own and are only counted. Sign-off runs the same checker on the final database in any case.
set drc_markers NA
if {[info exists ::env(FINAL_DRC)] && $::env(FINAL_DRC)} {
  drt::check_drc -output_file $pnr/6_final_drc.rpt
  set handle [open $pnr/6_final_drc.rpt]
  set markers [lrange [split [string map {"violation type:" \x01} [read $handle]] \x01] 1 end]
  close $handle
  set drc_markers [llength $markers]
  set fill_markers 0
  foreach marker $markers {
    if {[string match "*inst:FILLER_*" $marker]} {
      incr fill_markers
    }
  }
  puts "router check after fill: $drc_markers markers, $fill_markers on fill cells"
  if {$fill_markers > 0} {
    puts "ERROR final: the fill breaks the routing, see $pnr/6_final_drc.rpt"
    exit 1
  }
}

# vias of the routed nets and of the grid, for the stream check
set wire_vias 0
set grid_vias 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          incr grid_vias
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        incr wire_vias
      }
    }
  }
}
puts "vias: $wire_vias on signal wires, $grid_vias on the grid"

# unique names
# Placement names each scan_en fanout buffer and its output net alike, which a Verilog reader
# refuses (a cell and a signal of one name), so such nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# views, the database last so that make sees it only once everything else is written
write_def $pnr/6_final.def
write_verilog $pnr/6_final.v

# netlist without fill, decap and tap cells, for simulation and equivalence
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $pnr/6_final_logic.v

set figures [open $pnr/6_final.json w]
puts $figures "{"
puts $figures "  \"fill_cells\": $fill_count,"
puts $figures "  \"router_markers\": \"$drc_markers\","
puts $figures "  \"wire_vias\": $wire_vias,"
puts $figures "  \"grid_vias\": $grid_vias,"
puts $figures "  \"instances\": [llength [$block getInsts]],"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}]"
puts $figures "}"
close $figures

write_db $pnr/6_final.odb
