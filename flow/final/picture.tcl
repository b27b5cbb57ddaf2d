# Layout picture of the final database for the run records: cells, macros and clock nets, without
# supply and signal wires
read_db $::env(PNR_DIR)/6_final.odb
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PICTURE)
