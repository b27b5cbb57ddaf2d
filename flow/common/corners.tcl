# Kit libraries by corner, with the SRAM views (typical only) in each corner

proc load_corners {corners} {
  suppress_message STA 1212
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  # The kit ships the FF view of SIMPLE_RVT twice (files 211120 and 250407, both holding library
  # 250407), so the second file is skipped. Its XOR and half-adder arcs differ from the SS view's
  # (STA-1111), so those cells' fast-corner delays are estimates in the flow.
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    foreach flavour {R L SL} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*] {
          if {![string match *_250407.* $file]} {
            read_liberty -corner [string tolower $corner] $file
          }
        }
      }
    }
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
      read_liberty -corner [string tolower $corner] $lib_dir/$macro.lib
    }
  }
}

# Every warning while the SDC is read stops the flow, so that a constraint that matches
# nothing is caught here and not at sign-off.
proc read_sdc_file {} {
  read_sdc $::env(SDC)
}

proc read_constraints_clean {stage} {
  tee -variable log read_sdc_file
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log line]} {
    puts "ERROR $stage: the SDC did not read clean: $line"
    exit 1
  }
}

proc load_dont_use {} {
  set count 0
  set handle [open $::env(DONT_USE_FILE)]
  foreach name [split [read $handle] "\n"] {
    if {$name ne "" && ![string match "#*" $name]} {
      set_dont_use [get_lib_cells -quiet $name]
      incr count
    }
  }
  close $handle
  puts "dont_use: $count cells"
}

proc peak_memory_mb {} {
  set memory_kb 0
  set status [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> memory_kb
  close $status
  return [expr {$memory_kb / 1024}]
}
