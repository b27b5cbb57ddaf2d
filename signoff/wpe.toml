# wpe sign-off configuration, flat block on ASAP7
include = "signoff/wpe.limits.toml"
design = "design.json"

# A flat block of about 170,000 instances: every tool gets four times its usual time.
patience = 4

[files]
synth = "build/synth/wpe.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# modes: functional first
[[mode]]
name = "func"
sdc = ["flow/constraints/wpe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wpe_shift.sdc"]

# kit SRAMs, with our own models on the LEF's pins
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# port budgets of the scan ports in functional mode: half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# scan shift at 100 MHz: 4 ns in and out at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan stitching
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops come from synthesis with SE on scan_en, and the chains are stitched to scan_in and scan_out after placement"

# outputs that the interface fixes
[[allow]]
what = "constant_output"
names = [
    "wm*_awsize", "wm*_awburst", "wm*_awlen[3]", "wm*_awlen[4]", "wm*_awlen[5]", "wm*_awlen[6]", "wm*_awlen[7]",
    "cmpl_data[82]", "cmpl_data[83]", "cmpl_data[84]", "cmpl_data[85]", "cmpl_data[86]", "cmpl_data[87]", "cmpl_data[88]", "cmpl_data[89]",
    "cmpl_data[90]", "cmpl_data[91]", "cmpl_data[92]", "cmpl_data[93]", "cmpl_data[94]", "cmpl_data[95]", "cmpl_data[96]", "cmpl_data[97]",
    "cmpl_data[98]", "cmpl_data[99]", "cmpl_data[100]", "cmpl_data[101]", "cmpl_data[102]", "cmpl_data[103]", "cmpl_data[104]", "cmpl_data[105]",
    "cmpl_data[106]", "cmpl_data[107]", "cmpl_data[108]", "cmpl_data[109]", "cmpl_data[110]", "cmpl_data[111]", "cmpl_data[112]", "cmpl_data[113]",
    "cmpl_data[114]", "cmpl_data[115]", "cmpl_data[116]", "cmpl_data[117]", "cmpl_data[118]", "cmpl_data[119]", "cmpl_data[120]", "cmpl_data[121]",
    "cmpl_data[122]", "cmpl_data[123]", "cmpl_data[124]", "cmpl_data[125]", "cmpl_data[126]", "cmpl_data[127]",
]
reason = "Every burst is INCR of 32-byte beats and at most 8 beats long, so AWSIZE, AWBURST and AWLEN bits 7 to 3 never change. Completion record bits 127 to 82 are reserved and always zero."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized by two flops into clk_core and into clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["*.req", "*.ack"]
modes = ["func"]
reason = "four-phase request and acknowledge of the register handshake between clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from = ["*.access_write*", "*.access_addr*", "*.access_wdata*", "*.hold_status*", "*.hold_rdata*"]
modes = ["func"]
reason = "The request fields stay still while the request is high, and the answer stays still while the acknowledge is high. Each side samples them only behind its own synchronizer."

# coverage
[[coverage.exclude]]
module = "wpe_cdc_handshake"
text = ["default:"]
reason = "The ring-side state has three states in two bits, and no transition leads to the fourth code, so the default arm is never reached."

# power and static drop on the sustained workload
# The run counts its beats from 3,000 to 13,000 cycles after start-up, so this window lies inside
# that span whenever start-up ends within 1.17 us.
[power]
workload = "test=workload"
from_ns = 4000
to_ns = 12000
mode = "func"
corner = "TT"

# The top feeds the M9 straps from Pad straps every 50 um per rail, VDD and VSS alternating
# 25 um apart. Each point is one crossing of a Pad strap with an M9 strap of its net.
[power.sources]
VDD = [
    ["M9", 16.96, 17.75], ["M9", 38.56, 17.75], ["M9", 60.16, 17.75], ["M9", 81.76, 17.75], ["M9", 103.36, 17.75], ["M9", 124.96, 17.75], ["M9", 146.56, 17.75], ["M9", 168.16, 17.75], ["M9", 189.76, 17.75], ["M9", 211.36, 17.75], ["M9", 232.96, 17.75],
    ["M9", 16.96, 67.75], ["M9", 38.56, 67.75], ["M9", 60.16, 67.75], ["M9", 81.76, 67.75], ["M9", 103.36, 67.75], ["M9", 124.96, 67.75], ["M9", 146.56, 67.75], ["M9", 168.16, 67.75], ["M9", 189.76, 67.75], ["M9", 211.36, 67.75], ["M9", 232.96, 67.75],
    ["M9", 16.96, 117.75], ["M9", 38.56, 117.75], ["M9", 60.16, 117.75], ["M9", 81.76, 117.75], ["M9", 103.36, 117.75], ["M9", 124.96, 117.75], ["M9", 146.56, 117.75], ["M9", 168.16, 117.75], ["M9", 189.76, 117.75], ["M9", 211.36, 117.75], ["M9", 232.96, 117.75],
    ["M9", 16.96, 167.75], ["M9", 38.56, 167.75], ["M9", 60.16, 167.75], ["M9", 81.76, 167.75], ["M9", 103.36, 167.75], ["M9", 124.96, 167.75], ["M9", 146.56, 167.75], ["M9", 168.16, 167.75], ["M9", 189.76, 167.75], ["M9", 211.36, 167.75], ["M9", 232.96, 167.75],
    ["M9", 16.96, 217.75], ["M9", 38.56, 217.75], ["M9", 60.16, 217.75], ["M9", 81.76, 217.75], ["M9", 103.36, 217.75], ["M9", 124.96, 217.75], ["M9", 146.56, 217.75], ["M9", 168.16, 217.75], ["M9", 189.76, 217.75], ["M9", 211.36, 217.75], ["M9", 232.96, 217.75],
    ["M9", 16.96, 267.75], ["M9", 38.56, 267.75], ["M9", 60.16, 267.75], ["M9", 81.76, 267.75], ["M9", 103.36, 267.75], ["M9", 124.96, 267.75], ["M9", 146.56, 267.75], ["M9", 168.16, 267.75], ["M9", 189.76, 267.75], ["M9", 211.36, 267.75], ["M9", 232.96, 267.75],
]
VSS = [
    ["M9", 6.16, 42.75], ["M9", 27.76, 42.75], ["M9", 49.36, 42.75], ["M9", 70.96, 42.75], ["M9", 92.56, 42.75], ["M9", 114.16, 42.75], ["M9", 135.76, 42.75], ["M9", 157.36, 42.75], ["M9", 178.96, 42.75], ["M9", 200.56, 42.75], ["M9", 222.16, 42.75],
    ["M9", 6.16, 92.75], ["M9", 27.76, 92.75], ["M9", 49.36, 92.75], ["M9", 70.96, 92.75], ["M9", 92.56, 92.75], ["M9", 114.16, 92.75], ["M9", 135.76, 92.75], ["M9", 157.36, 92.75], ["M9", 178.96, 92.75], ["M9", 200.56, 92.75], ["M9", 222.16, 92.75],
    ["M9", 6.16, 142.75], ["M9", 27.76, 142.75], ["M9", 49.36, 142.75], ["M9", 70.96, 142.75], ["M9", 92.56, 142.75], ["M9", 114.16, 142.75], ["M9", 135.76, 142.75], ["M9", 157.36, 142.75], ["M9", 178.96, 142.75], ["M9", 200.56, 142.75], ["M9", 222.16, 142.75],
    ["M9", 6.16, 192.75], ["M9", 27.76, 192.75], ["M9", 49.36, 192.75], ["M9", 70.96, 192.75], ["M9", 92.56, 192.75], ["M9", 114.16, 192.75], ["M9", 135.76, 192.75], ["M9", 157.36, 192.75], ["M9", 178.96, 192.75], ["M9", 200.56, 192.75], ["M9", 222.16, 192.75],
    ["M9", 6.16, 242.75], ["M9", 27.76, 242.75], ["M9", 49.36, 242.75], ["M9", 70.96, 242.75], ["M9", 92.56, 242.75], ["M9", 114.16, 242.75], ["M9", 135.76, 242.75], ["M9", 157.36, 242.75], ["M9", 178.96, 242.75], ["M9", 200.56, 242.75], ["M9", 222.16, 242.75],
    ["M9", 6.16, 292.75], ["M9", 27.76, 292.75], ["M9", 49.36, 292.75], ["M9", 70.96, 292.75], ["M9", 92.56, 292.75], ["M9", 114.16, 292.75], ["M9", 135.76, 292.75], ["M9", 157.36, 292.75], ["M9", 178.96, 292.75], ["M9", 200.56, 292.75], ["M9", 222.16, 292.75],
]
