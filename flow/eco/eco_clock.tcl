# Clock edits of the ECO on the routed database, in a session of their own
#
# The SDC's port budgets count from the register nearest the mean clock arrival, chosen when the
# SDC is read (at_mean_arrival), and sign-off reads it after the extraction. This session reads
# it on route-stage wires without parasitics, makes the clock edits below and writes the database
# and its extraction (6_eco_clock.odb and .spef); the ECO's repairs then run in a session that
# reads the SDC after that extraction (flow/eco/eco.tcl), as sign-off, the repair stage and the
# vt stage do (load_routed_timing in flow/eco/common.tcl).
set start [clock seconds]
set pnr $::env(PNR_DIR)
source flow/common/corners.tcl
read_db $pnr/6_route.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Placement names each scan_en fanout buffer and its output net alike, and the SPEF reader then
# takes the net's nodes for pins of the buffer (STA-1652), so those nets get a suffix here.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

source flow/eco/common.tcl
load_routed_timing eco
take_snapshot

# SRAM clock buffers
# At the tree stage of cts-4 the SRAM clock pins were the worst of the tree: 241 ps at SS on the
# input of a BUFx4 at the end of a long tap wire. The tree stage now builds them as BUFx16f
# behind a tap buffer with repeaters; on a tree built before that, they become BUFx16f here.
# The clock-wire pass runs on the SRAM clock nets alone. On route-3 (eco-2), run on the whole
# tree, it moved ten buffers of the routed tree and put repeaters on the old SRAM taps of the
# top nets, and clkbuf_1_0_0_clk_core then took 113.5 ps at FF: the gated tree came out about
# 100 ps later than the register tree, and hold at FF went from -54.5 to -102.5 ps.
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    $inst swapMaster $sram_buffer_master
  }
}
source flow/cts/clock_wires.tcl
repeat_clock_wires sram_clock_*

# The tree stage's SRAM delay stages go ahead of their macros' clock buffers
# (flow/cts/sram_stages.tcl) before the first extraction, so that the trim below measures the
# macros as they will be.
source flow/cts/sram_clock.tcl
source flow/cts/sram_stages.tcl
sram_stages_ahead
take_off_changed_wires
extract_routing $pnr/6_eco_before.odb $pnr/6_eco_before.spef
file delete $pnr/6_eco_before.odb
set before [slack_figures]
set electrical_before [electrical_misses]
puts "before: $before, electrical misses $electrical_before"

# SRAM advance on the routed clock wires
# The tree stage trims each macro's advance on estimated wires, and routed wires move the
# arrivals, so a macro still more than the target ahead at FF on the extracted parasitics gets
# further delay stages here, by the same procedure, and they go ahead of the macro's clock buffer
# as well. The procedure measures before it inserts, on the parasitics in force, and then
# estimates all nets from placement for its closing figures, so the database is extracted again
# after it; the stages' own nets are timed on placement estimates until the route.
#
# Tree nets whose buffer inputs are over 55 ps of slew on the extraction get a second driver
# (heavy_clock_nets and split_clock_nets in split_clock.tcl): on route-4's extracted wires that
# found 11 nets, worst 106.5 ps at SS on clknet_7_64__leaf_clk_core_regs. The split is made
# ahead of the trim's placement estimate and the second extraction: made after them, on nets
# that carried SPEF values, it left repair_design with EST-0104 (inconsistent parasitics state).
source flow/eco/split_clock.tcl
set heavy_clock [heavy_clock_nets]
split_clock_nets $heavy_clock
trim_sram_advance
sram_stages_ahead
estimate_parasitics -placement
sram_advance_after_stages
# The clock nets that the split, the trim and the turn changed lose their wires, and the
# database is extracted again, so that no net carries parasitics of pins it no longer has.
lassign [take_off_changed_wires] changed_count cleared_count
puts "clock edits: $changed_count nets changed since the routed database, wires taken off $cleared_count"
# The cells that the clock edits added or moved stand unlegalized; the repair session legalizes
# them with its own (legalize_changed in flow/eco/common.tcl), from this list.
set handle [open $pnr/6_eco_clock_cells.txt w]
foreach inst [$block getInsts] {
  if {[inst_changed $inst]} {
    puts $handle [$inst getName]
  }
}
close $handle
extract_routing $pnr/6_eco_clock.odb $pnr/6_eco_clock.spef
set clock_edits [slack_figures]
puts "after the clock edits (on this session's SDC): $clock_edits"

set pairs {}
foreach {prefix figures} [list before $before clock_edits $clock_edits] {
  dict for {key value} $figures {
    lappend pairs ${prefix}_$key $value
  }
}
lappend pairs electrical_misses_before $electrical_before clock_nets_changed $changed_count \
  heavy_clock_nets [llength $heavy_clock] seconds [expr {[clock seconds] - $start}] peak_memory_mb [peak_memory_mb]
write_figures $pnr/6_eco_clock.json $pairs
puts "eco clock edits: [expr {[clock seconds] - $start}] s, [peak_memory_mb] MB"

