# A buffer at each port
# Sign-off wants a buffer or pad at each port that switches. On signoff-5 21 input ports
# (cmpl_ready, ctx_data[0] and others) drove logic directly: placement inserted no port buffers
# then, and those ports had none from repair. Each input port outside the clocks whose net
# reaches anything but a buffer gets a BUFx4 beside its pin, driving all of the net's loads.
# Placement calls this ahead of its electrical repair, and the ECO again, with its own prefix.
# It returns the new buffers.
proc buffer_ports {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads {}
    set load_iterms {}
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_iterms $iterm
        lappend loads [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set unbuffered 1
        }
      }
    }
    if {!$unbuffered} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name ${prefix}[incr count]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    # With one load pin the tool names the buffer itself (RSZ-0069), so the buffer is found as
    # the new driver of the first load.
    set buffer ""
    foreach iterm [[[lindex $load_iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_R"} {
      error "port buffer for [$bterm getName] was not inserted"
    }
    lappend buffers $buffer
    puts "port buffer: [$bterm getName] ([llength $loads] loads)"
  }
  # Each output port driven by anything but a buffer gets a BUFx4 beside its pin as its driver:
  # on signoff-6 pl0_tready to pl3_tready met logic (an AND2x2) with no buffer between.
  set outputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name ${prefix}[incr count]
    # one load, so the tool names the buffer itself (RSZ-0069); it is found as the port's driver
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -load_pins [get_ports [$bterm getName]] \
      -location $location -buffer_name $name -net_name ${name}_net
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_R"} {
      error "port buffer for [$bterm getName] was not inserted"
    }
    lappend buffers $buffer
    incr outputs
    puts "port buffer: [$bterm getName] (output)"
  }
  puts "port buffers: [expr {$count - $outputs}] input ports, $outputs output ports"
  return $buffers
}
