# The threshold-voltage swaps of flow/eco/vt_swap.tcl, applied on the repair stage's database by odb alone
#
# Environment: PNR_DIR, VT_SWAPS (lines of an instance name and its new master).
set pnr $::env(PNR_DIR)
read_db $pnr/$::env(VT_FROM).odb
set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco/common.tcl
set unrouted_before [unrouted_nets]

set swapped 0
set handle [open $::env(VT_SWAPS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  # the names keep the database's escapes, so the line is cut at its last space, not read as a list
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set master_name [string range $line [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "ERROR vt: no instance $name or no master $master_name"
    exit 1
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
      || [lsort [lmap m [$old getMTerms] {$m getName}]] ne [lsort [lmap m [$master getMTerms] {$m getName}]]} {
    puts "ERROR vt: $name from [$old getName] to $master_name changes the footprint"
    exit 1
  }
  if {![$inst swapMaster $master]} {
    puts "ERROR vt: $name could not take $master_name"
    exit 1
  }
  incr swapped
}
close $handle

set unrouted_after [unrouted_nets]
puts "vt: $swapped cells swapped, nets without routing $unrouted_before before and $unrouted_after after"
if {$unrouted_after != $unrouted_before} {
  puts "ERROR vt: the swaps left nets without routing"
  exit 1
}
write_db $pnr/6_vt.odb
