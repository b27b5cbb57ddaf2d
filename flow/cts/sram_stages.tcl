# SRAM delay stages ahead of the macro's clock buffer
#
# trim_sram_advance (flow/cts/sram_clock.tcl) inserts each BUFx4 delay stage on the net of the
# macro's clock pins, so that the stage, not the macro's BUFx16f, drives the pins. On eco-4 that
# gave 108.8 ps of slew at sram_clock_delay_4/Y and 82.8 ps at coverage.bank[0]'s clock pins at
# TT against the SDC's 60 ps, and one stage took that macro's advance at FF from 76.9 to 36.4 ps,
# under the 45 ps that the macro's hold needs. Here the chain is turned round: the stages take
# the BUFx16f's input net, and the BUFx16f drives the pins again:
#
#   before: tap wire -> BUFx16f -> stage 1 -> ... -> stage k -> macro clock pins
#   after:  tap wire -> stage 1 -> ... -> stage k -> BUFx16f -> macro clock pins
#
# Each stage then drives one BUFx16f input beside it. The stages keep their names and places.
proc sram_stages_ahead {} {
  set block [ord::get_db_block]
  set turned 0
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set first_net [[$buffer findITerm Y] getNet]
    set stages {}
    set net $first_net
    while 1 {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sram_clock_delay_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend stages $next
      set net [[$next findITerm Y] getNet]
    }
    if {[llength $stages] == 0} {
      continue
    }
    # $net now carries the macro's clock pins, driven by the last stage
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      error "SRAM stages: no macro clock pin behind [$buffer getName]"
    }
    set input [$buffer findITerm A]
    set input_net [$input getNet]
    set first_input [[lindex $stages 0] findITerm A]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $first_net
    }
    $input disconnect
    $input connect $net
    $first_input disconnect
    $first_input connect $input_net
    puts "SRAM stages: [llength $stages] ahead of [$buffer getName] ([[[lindex $pins 0] getInst] getName])"
    incr turned
  }
  puts "SRAM stages: $turned clock buffers with delay stages ahead of them"
}

# each macro's advance at FF over its own registers on the parasitics in force, after the turn
proc sram_advance_after_stages {} {
  set block [ord::get_db_block]
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro [[$iterm getInst] getName]
        set pin_name "$macro/[[$iterm getMTerm] getName]"
        lassign [own_register_arrival $macro] local count
        puts [format "SRAM advance %-48s %6.1f ps at FF with the stages ahead of its buffer" $macro \
          [expr {$local - [clock_arrival_min $pin_name]}]]
        break
      }
    }
  }
}
