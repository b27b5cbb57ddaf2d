# Timing model of the final layout at one corner
source flow/common/corners.tcl
set corner $::env(HANDOFF_CORNER)
load_corners [list $corner]
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF)

# The model SDC is the hand-off SDC without set_driving_cell, since write_timing_model would
# otherwise count the clock port's own driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# port paths through the SRAMs
# Their Liberty is typical only, so any arc that passes one is an estimate at this corner.
set macros [get_cells -filter "ref_name =~ fake*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set into [llength [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -path_delay min_max -group_path_count 10]]
set out_of [llength [find_timing_paths -through $macro_outputs -to [all_outputs] -path_delay min_max -group_path_count 10]]
puts "port paths into SRAM pins: $into, from SRAM pins to outputs: $out_of, over [llength $macros] macros"
if {$into + $out_of == 0} {
  set note "No port arc passes an SRAM macro. The SRAMs have typical-only views, so internal timing at $corner is an estimate, and no arc here rests on them."
} else {
  set note "ESTIMATE: port arcs pass SRAM macros with typical-only views ($into into, $out_of out of), derated 10%."
}

set raw $::env(LIBERTY_OUT).raw
write_timing_model -library_name wpe_[string tolower $corner] -cell_name wpe $raw

# Bit ports of a database without buses come out as escaped names, which the top's netlist
# would not match.
set handle [open $raw]
set text [read $handle]
close $handle
set header "wpe at $corner from [file tail $::env(HANDOFF_DB)] with extracted parasitics ([file tail $::env(SPEF)]), functional mode, clocks propagated from the ports. $note"
set text [string map [list "\\\[" "\[" "\\\]" "\]" "comment                        : \"\";" "comment : \"$header\";"] $text]
set handle [open $::env(LIBERTY_OUT) w]
puts -nonewline $handle $text
close $handle
file delete $raw
puts "liberty: $header"
