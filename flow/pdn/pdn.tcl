read_db $::env(PNR_DIR)/2_floorplan.odb
set_thread_count $::env(THREADS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# M8 runs over every M6 strap of its own net, where stacks.py joins the two. pdngen makes no
# stack between parallel straps and none at all through a layer of its own grid.
# Sign-off gives M8 and M9 the resistance of M6, so they carry most of the drop from the top's
# Pad crossings. Both run at the densest pitch that 1.6 um straps at 1.1 um spacing allow, and
# each net then has an M9 strap within 6 um of both core edges.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V8 arrays break the kit's rules, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each SRAM draws 5 mW through its thin M4 supply pins, so the M5 straps over the macros run
# five times denser than over the cells.
# The halo is 1.8 um, inside the rows' 2 um keep-out. At 2 um the core M5 straps stopped 5 nm
# short of the VDD rail above each staging SRAM, pdngen dropped those M2 to M5 stacks
# (PDN-0195), which left that rail without a stack across the width of the SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.8 1.8 1.8 1.8} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
write_db $::env(PNR_DIR)/3_grid.odb
