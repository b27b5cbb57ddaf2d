set pnr $::env(PNR_DIR)
read_db $pnr/4_place.odb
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
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance, which stops the analysis (PSM-0021). These are the
# values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# 5 mW for each SRAM macro, as the specification assumes
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.005
  }
}
report_power

# fed over the M9 straps, which are the block's supply pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
