set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/4_place.odb
set_thread_count $::env(THREADS)

load_corners {SS FF}
read_constraints_clean cts
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM clock pins off the tree
# The tree builder would put the 14 macros on a tree of their own, clocked far from the
# registers. They are taken off clk_core here and hung on the register tree below, at a level
# that clocks them ahead of the registers.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# register trees on clk_core and clk_ring
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

write_db $pnr/5_1_tree.odb
puts "tree: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"

