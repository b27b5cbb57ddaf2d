# West-strip report: standard-cell area in the strip between the core's west edge and each plane
# tile's west SRAM, and how many of the plane's port registers sit there. A report, not a check: it
# gives the design review's figure for the port logic beside the tiles and judges nothing.
#
# Environment: REPORT_DB (a placed or later database of flow/floorplan/macros.py's floorplan).
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cx0 [[$block getCoreArea] xMin]

proc slot_edge {block name} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    puts "ERROR west strip: the database has no property $name (not the floorplan of flow/floorplan/macros.py)"
    exit 1
  }
  return [$property getValue]
}

set staging_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend staging_x [lindex [$inst getLocation] 0]
  }
}
if {[llength $staging_x] != 8} {
  puts "ERROR west strip: [llength $staging_x] staging SRAMs, 8 expected"
  exit 1
}
set wx [tcl::mathfunc::min {*}$staging_x]
puts [format "strip from x %.3f to %.3f um" [expr {$cx0 / double($dbu)}] [expr {$wx / double($dbu)}]]

for {set p 0} {$p < 4} {incr p} {
  set y0 [expr {round([slot_edge $block wpe_slot${p}_y0] * $dbu)}]
  set y1 [expr {round([slot_edge $block wpe_slot${p}_y1] * $dbu)}]
  set logic 0.0
  set physical 0.0
  set cells 0
  set plane_cells 0
  set port_registers 0
  set port_in_strip 0
  # string match patterns: the brackets of the plane index escaped
  set plane_pattern "plane\\\[$p\\\].ingress.*"
  set port_pattern "plane\\\[$p\\\].ingress.port_*"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set is_port [string match $port_pattern $name]
    if {$is_port} {
      incr port_registers
    }
    set box [$inst getBBox]
    set xc [expr {([$box xMin] + [$box xMax]) / 2}]
    set yc [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$xc < $cx0 || $xc >= $wx || $yc < $y0 || $yc >= $y1} {
      continue
    }
    if {$is_port} {
      incr port_in_strip
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      set physical [expr {$physical + $area}]
      continue
    }
    set logic [expr {$logic + $area}]
    incr cells
    if {[string match $plane_pattern $name]} {
      incr plane_cells
    }
  }
  set strip [expr {($wx - $cx0) * double($y1 - $y0) / $dbu / $dbu}]
  puts [format "plane %d: strip %.1f um2; %d standard cells, %.1f um2 (%.1f%%), %d of them plane %d's ingress; taps and fill %.1f um2; %d of the plane's %d port_* flops and cells in the strip" \
    $p $strip $cells $logic [expr {100.0 * $logic / $strip}] $plane_cells $p $physical $port_in_strip $port_registers]
}
