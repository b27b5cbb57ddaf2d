# Grid connectivity of one supply net, from every pin to the M9 straps
read_db $::env(PNR_DIR)/3_stacked.odb
check_power_grid -net $::env(SUPPLY_NET)
