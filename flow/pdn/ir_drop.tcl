# Static drop of a placed grid at TT, fed only where the top's Pad straps cross the M9 straps
set ir_dir $::env(IR_DIR)
read_db $::env(IR_DB)
set_thread_count $::env(THREADS)

# typical corner, where sign-off judges the drop
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# functional mode, scan shift off
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

# Only a database with its clock tree gets propagated clocks. Before the tree, one net drives
# every clock pin, and its slew would make the flops' internal power meaningless.
if {[info exists ::env(IR_CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um at minimum width, which
# is 0.4 ohm a square, as thin as M6.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# activity of the saturated workload: data inputs toggle at 0.5 a cycle, controls held
set_power_activity -input -activity 0.5
set_power_activity -input_ports [get_ports {rst_core_n rst_ring_n scan_en test_mode scan_in*}] -activity 0

# 5 mW for each SRAM macro, as the specification assumes
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.005
  }
}
report_power

# the Pad crossings of flow/pdn/sources.py
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv
}
