# Abstract of the final layout for the top
read_db $::env(HANDOFF_DB)

# Every layer that holds a shape is obstructed over the whole outline, so the top routes no
# signal across the block. The supply straps on M8 and M9 then stand as obstructions too,
# beside the M9 pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
