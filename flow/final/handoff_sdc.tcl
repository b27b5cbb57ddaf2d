source flow/common/corners.tcl
read_db $::env(PNR_DIR)/6_final.odb
set_thread_count $::env(THREADS)
load_corners {SS FF}

# Port budgets are counted from the mean arrival at the port registers, so the reference
# register is chosen on the built tree, with placement wires as in the flow's own sessions.
# The written file names that register's clock pin and needs no script of ours at the parent.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_clean handoff

write_sdc -no_timestamp $::env(SDC_OUT)
