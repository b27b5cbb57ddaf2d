# Parasitics of the final layout for the top
read_db $::env(HANDOFF_DB)
set tech [ord::get_db_tech]

# Via resistances in ohms, from the platform's setRC.tcl (kohm there). The kit gives none for
# V9, so it takes V8's, as the sign-off extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit's rcx rules hold a single process model, so maximum and minimum RC are one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
