# Spoiled copies of the block for reports-fail: one register clock pin left open and one SRAM
# clock pin moved onto a register leaf net, and a copy without routing
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# the register leaf net with the most flops, and one of its flops
set leaf NULL
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr flops
      set flop_pin $iterm
    }
  }
  if {$flops > $most} {
    set most $flops
    set leaf $net
    set open_pin $flop_pin
  }
}
if {$leaf eq "NULL"} {
  puts "ERROR spoil: no clock net with registers"
  exit 1
}

# one register without a clock
puts "left open: [[$open_pin getInst] getName]/[[$open_pin getMTerm] getName] (was on [$leaf getName])"
$open_pin disconnect

# one SRAM clock pin on the leaf net
set moved 0
foreach inst [$block getInsts] {
  if {$moved || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      puts "moved: [$inst getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$leaf getName]"
      $iterm disconnect
      $iterm connect $leaf
      set moved 1
      break
    }
  }
}
if {!$moved} {
  puts "ERROR spoil: no SRAM clock pin found"
  exit 1
}
write_db $::env(SPOILED_DIR)/spoiled_clock.odb

# no routing
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(SPOILED_DIR)/spoiled_unrouted.odb
