# Extraction of a database that the ECO stage has written, in a session of its own
#
# OpenRCX orders every wire of the database that it extracts, and the ordered wires lose the
# detailed router's patch shapes: route-5's database holds 260,632 of them (M2 end caps beside
# stacked V1 and V2 cuts, among others), and the same database written after an extraction in
# the same session held 14. eco-3 and eco-4 extracted in the stage's own session and wrote what
# was left, and sign-off's DRC then found 38,105 V1.M2.EN.2 markers and others at those cuts.
# The stage therefore writes its database first and extracts the copy here, and its own
# database keeps every patch.
#
# Environment: EXTRACT_DB (database to read), EXTRACT_SPEF (SPEF to write), PLATFORM_DIR.
source flow/common/corners.tcl
read_db $::env(EXTRACT_DB)
# the libraries give the session its units, which setRC.tcl needs; the stage sources it as well
load_corners {SS}
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extracted [file tail $::env(EXTRACT_DB)] to [file tail $::env(EXTRACT_SPEF)]: [peak_memory_mb] MB"
