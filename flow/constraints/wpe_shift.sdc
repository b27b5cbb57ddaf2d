# wpe scan shift mode at 100 MHz, in ps and fF

# both clocks shift at 10 ns
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock slew
# One limit at every corner and mode, in the flow, the checks and the hand-off. The tree is built
# to meet it at the slow corner, where its slews are the largest.
set_max_transition -clock_path 60 [all_clocks]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% both ways.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# port budgets, 4 ns in and out at every port, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set core_inputs [get_ports -filter "direction == input" {pl* ctx_* wm* cmpl_* fence_* pt_in* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {pl* ctx_* wm* cmpl_* fence_* pt_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# resets
# rst_core_n and rst_ring_n are asynchronous inputs held inactive by the tester
# while it shifts, so we bound them to one shift period and drop the hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_ring_n}]
# asynchronous reset inputs, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# register handshake between clk_ring and clk_core
# Chains never cross domains, but the handshake's functional paths still join the
# two shift clocks, so they keep the functional mode's bound scaled to one period.
set ring_to_core [get_pins {*.req_sync.sync_stage1*/D *.core_access_write*/D *.core_access_addr*/D *.core_access_wdata*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_ring] -to $ring_to_core
# ring-to-core handshake, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# The acknowledge and the answer it qualifies take the same bound toward clk_ring.
set core_to_ring [get_pins {*.ack_sync.sync_stage1*/D *.ring_status*/D *.ring_rdata*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to $core_to_ring
# core-to-ring handshake, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
