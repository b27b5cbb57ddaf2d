# datca-wpe: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power only

[power.macro_mw]                      # 5 mW assumed for each SRAM macro
fakeram7_64x256 = 5.0
fakeram_256x128 = 5.0
fakeregfile_64x64 = 5.0
fakeram_256x64 = 5.0

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# plane ingress and context port: plane MACs adjacent
[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# write masters, completion and fence: host interface across the die
[[timing.port]]
name = "wm*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fence_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# pass-through bus
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# register ring on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# drive and load of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained throughput: one 256-bit beat per plane each cycle (1.09 Tb/s), in beats per 1000 cycles
[[goal]]
figure = "bench_beats_per_kcycle"
min = 4000

# outline fixed at RTL freeze: 35,888 um2 synthesized (cells and macros) at 50% utilization,
# height 1.3 x width, die 238.788 x 310.5 um
[[goal]]
figure = "die_area_um2"
max = 74143.7
