set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/5_1_tree.odb
set_thread_count $::env(THREADS)

load_corners {SS FF}
load_dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# scan hops within a clock branch
# Chains were stitched by location before the tree existed, so a hop often joined two leaf
# nets and needed hold buffers for the skew between them.
source flow/scan/reorder.tcl
scan_reorder

# port budgets from the mean clock arrival, now that the tree is built
set ::clock_tree_built 1
read_constraints_clean cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated groups level with the ungated registers
source flow/cts/balance_gates.tcl
balance_gates

# SRAMs ahead of the registers
# The tree stage left the macros' clock pins unconnected.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] eq "NULL"} {
      lappend sram_pins $iterm
    }
  }
}
source flow/cts/clock_wires.tcl
source flow/cts/sram_clock.tcl
hang_srams $sram_pins
trim_sram_advance
# the trim's delay stages drive the macro's BUFx16f, not its clock pins
source flow/cts/sram_stages.tcl
sram_stages_ahead
estimate_parasitics -placement
check_sram_advance

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $pnr/5_2_balanced.odb

# hold at both corners, with BUFx2 only since the kit's delay cells are off the list
# Hold comes first: the scan hops between neighbouring flops miss it by up to 130 ps at SS,
# where 5% derates on a 590 ps tree leave about 60 ps between branches.
set hold_barred {}
foreach cell [get_lib_cells -quiet {*/BUF* */INV* */HB*}] {
  if {![string match BUFx2_ASAP7_75t_R [get_name $cell]] && ![get_property $cell dont_use]} {
    lappend hold_barred $cell
  }
}
set_dont_use $hold_barred
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
unset_dont_use $hold_barred
global_connect
detailed_placement

# setup, bounded: on this netlist with two corners and the built tree one pass takes minutes
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0 -max_iterations 200 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# figures
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
tee -variable area_log report_design_area
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_log -> cell_area utilization
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  } elseif {[string match clkbuf* [$inst getName]] || [string match sram_clock_buffer* [$inst getName]]} {
    incr clock_buffers
  }
}
set figures [open $pnr/5_cts.json w]
puts $figures "{"
puts $figures "  \"setup_wns_ps\": [format %.1f $setup_wns],"
puts $figures "  \"setup_tns_ps\": [format %.1f $setup_tns],"
puts $figures "  \"hold_wns_ps\": [format %.1f $hold_wns],"
puts $figures "  \"hold_tns_ps\": [format %.1f $hold_tns],"
puts $figures "  \"clock_buffers\": $clock_buffers,"
puts $figures "  \"hold_buffers\": $hold_buffers,"
puts $figures "  \"design_area_um2\": $cell_area,"
puts $figures "  \"utilization_pct\": $utilization,"
puts $figures "  \"instances\": [llength [$block getInsts]],"
puts $figures "  \"seconds\": [expr {[clock seconds] - $start}],"
puts $figures "  \"peak_memory_mb\": [peak_memory_mb]"
puts $figures "}"
close $figures

write_db $pnr/5_cts.odb
