# wpe functional mode, in ps and fF

# clk_core, all units but the ring node
create_clock -name clk_core -period 943 [get_ports clk_core]

# clk_ring, ring node and its side of the register handshake
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock slew
# One limit at every corner and mode, in the flow, the checks and the hand-off. The tree is built
# to meet it at the slow corner, where its slews are the largest.
set_max_transition -clock_path 60 [all_clocks]

# test controls
# Sign-off holds scan shift off in this mode. The flow leaves scan_en free (no
# SIGNOFF_MODE) so that placement and hold repair also see the shift paths.
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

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

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# plane ingress and context port, west edge
set west_inputs [get_ports {pl*_tvalid pl*_tdata* pl*_tlast pl*_tuser* ctx_valid ctx_data*}]
set west_outputs [get_ports {pl*_tready ctx_ready}]
set_input_delay {*}$core_clock -max 380 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 380 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# write masters, east edge
set master_inputs [get_ports {wm*_awready wm*_wready wm*_bvalid wm*_bid* wm*_bresp*}]
set master_outputs [get_ports {wm*_awvalid wm*_awaddr* wm*_awlen* wm*_awsize* wm*_awburst* wm*_awid* wm*_wvalid wm*_wdata* wm*_wstrb* wm*_wlast wm*_bready}]
set_input_delay {*}$core_clock -max 500 $master_inputs
set_input_delay {*}$core_clock -min 0 $master_inputs
set_output_delay {*}$core_clock -max 500 $master_outputs
set_output_delay {*}$core_clock -min 0 $master_outputs

# completion record and fence, east edge
set record_inputs [get_ports {cmpl_ready fence_req_valid fence_req_data* fence_rel_ready}]
set record_outputs [get_ports {cmpl_valid cmpl_data* fence_req_ready fence_rel_valid fence_rel_data*}]
set_input_delay {*}$core_clock -max 500 $record_inputs
set_input_delay {*}$core_clock -min 0 $record_inputs
set_output_delay {*}$core_clock -max 500 $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs

# pass-through bus, north in and south out
set_input_delay {*}$core_clock -max 425 [get_ports pt_in*]
set_input_delay {*}$core_clock -min 0 [get_ports pt_in*]
set_output_delay {*}$core_clock -max 425 [get_ports pt_out*]
set_output_delay {*}$core_clock -min 0 [get_ports pt_out*]

# register ring, west edge
set_input_delay {*}$ring_clock -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan ports: chains 0 to 6 shift on clk_core, chain 7 on clk_ring
set_input_delay {*}$core_clock -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# scan enable in the flow
# Left free outside sign-off, and counted from the mean clock arrival like the other ports, so
# that its hold is judged against the built tree.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
    set_input_delay {*}$ring_clock -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
    # scan_en reaches the flops of both clocks; each clock's flops are timed against their own
    # clock's launch, because the asynchronous pairing of 943 and 4000 ps edges never occurs in shift
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
    set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]
    # scan_en is held by case analysis in both sign-off modes and changes only between shift
    # cycles of 10 ns, so its setup at the core period is not repaired; its hold is
    set_false_path -setup -from [get_ports scan_en]
}

# resets
# rst_core_n and rst_ring_n are asynchronous: each goes only to two-flop synchronizers
# in both domains, so we bound its wire to one core period and drop the hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_core_n rst_ring_n}]
# asynchronous reset inputs, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# register handshake between clk_ring and clk_core
# The request is synchronized into clk_core, and the address and write data it
# qualifies stay still while it is high. One core period bounds all three, which is
# well inside the two synchronizer cycles before the core samples them.
set ring_to_core [get_pins {*.req_sync.sync_stage1*/D *.core_access_write*/D *.core_access_addr*/D *.core_access_wdata*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_ring] -to $ring_to_core
# ring-to-core handshake, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# The acknowledge is synchronized into clk_ring, and the status and read data it
# qualifies stay still while it is high. The same one core period bounds them.
set core_to_ring [get_pins {*.ack_sync.sync_stage1*/D *.ring_status*/D *.ring_rdata*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_core] -to $core_to_ring
# core-to-ring handshake, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
