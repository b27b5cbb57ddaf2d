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
# 25 um apart. Each point is one crossing of a Pad strap with an M9 strap of its net, as
# flow/pdn/sources.py --toml prints them from the grid's database.
[power.sources]
VDD = [
    ["M9", 8.86, 17.75], ["M9", 14.26, 17.75], ["M9", 19.66, 17.75], ["M9", 25.06, 17.75], ["M9", 30.46, 17.75], ["M9", 35.86, 17.75], ["M9", 41.26, 17.75], ["M9", 46.66, 17.75],
    ["M9", 52.06, 17.75], ["M9", 57.46, 17.75], ["M9", 62.86, 17.75], ["M9", 68.26, 17.75], ["M9", 73.66, 17.75], ["M9", 79.06, 17.75], ["M9", 84.46, 17.75], ["M9", 89.86, 17.75],
    ["M9", 95.26, 17.75], ["M9", 100.66, 17.75], ["M9", 106.06, 17.75], ["M9", 111.46, 17.75], ["M9", 116.86, 17.75], ["M9", 122.26, 17.75], ["M9", 127.66, 17.75], ["M9", 133.06, 17.75],
    ["M9", 138.46, 17.75], ["M9", 143.86, 17.75], ["M9", 149.26, 17.75], ["M9", 154.66, 17.75], ["M9", 160.06, 17.75], ["M9", 165.46, 17.75], ["M9", 170.86, 17.75], ["M9", 176.26, 17.75],
    ["M9", 181.66, 17.75], ["M9", 187.06, 17.75], ["M9", 192.46, 17.75], ["M9", 197.86, 17.75], ["M9", 203.26, 17.75], ["M9", 208.66, 17.75], ["M9", 214.06, 17.75], ["M9", 219.46, 17.75],
    ["M9", 224.86, 17.75], ["M9", 230.26, 17.75], ["M9", 235.66, 17.75],
    ["M9", 8.86, 67.75], ["M9", 14.26, 67.75], ["M9", 19.66, 67.75], ["M9", 25.06, 67.75], ["M9", 30.46, 67.75], ["M9", 35.86, 67.75], ["M9", 41.26, 67.75], ["M9", 46.66, 67.75],
    ["M9", 52.06, 67.75], ["M9", 57.46, 67.75], ["M9", 62.86, 67.75], ["M9", 68.26, 67.75], ["M9", 73.66, 67.75], ["M9", 79.06, 67.75], ["M9", 84.46, 67.75], ["M9", 89.86, 67.75],
    ["M9", 95.26, 67.75], ["M9", 100.66, 67.75], ["M9", 106.06, 67.75], ["M9", 111.46, 67.75], ["M9", 116.86, 67.75], ["M9", 122.26, 67.75], ["M9", 127.66, 67.75], ["M9", 133.06, 67.75],
    ["M9", 138.46, 67.75], ["M9", 143.86, 67.75], ["M9", 149.26, 67.75], ["M9", 154.66, 67.75], ["M9", 160.06, 67.75], ["M9", 165.46, 67.75], ["M9", 170.86, 67.75], ["M9", 176.26, 67.75],
    ["M9", 181.66, 67.75], ["M9", 187.06, 67.75], ["M9", 192.46, 67.75], ["M9", 197.86, 67.75], ["M9", 203.26, 67.75], ["M9", 208.66, 67.75], ["M9", 214.06, 67.75], ["M9", 219.46, 67.75],
    ["M9", 224.86, 67.75], ["M9", 230.26, 67.75], ["M9", 235.66, 67.75],
    ["M9", 8.86, 117.75], ["M9", 14.26, 117.75], ["M9", 19.66, 117.75], ["M9", 25.06, 117.75], ["M9", 30.46, 117.75], ["M9", 35.86, 117.75], ["M9", 41.26, 117.75], ["M9", 46.66, 117.75],
    ["M9", 52.06, 117.75], ["M9", 57.46, 117.75], ["M9", 62.86, 117.75], ["M9", 68.26, 117.75], ["M9", 73.66, 117.75], ["M9", 79.06, 117.75], ["M9", 84.46, 117.75], ["M9", 89.86, 117.75],
    ["M9", 95.26, 117.75], ["M9", 100.66, 117.75], ["M9", 106.06, 117.75], ["M9", 111.46, 117.75], ["M9", 116.86, 117.75], ["M9", 122.26, 117.75], ["M9", 127.66, 117.75], ["M9", 133.06, 117.75],
    ["M9", 138.46, 117.75], ["M9", 143.86, 117.75], ["M9", 149.26, 117.75], ["M9", 154.66, 117.75], ["M9", 160.06, 117.75], ["M9", 165.46, 117.75], ["M9", 170.86, 117.75], ["M9", 176.26, 117.75],
    ["M9", 181.66, 117.75], ["M9", 187.06, 117.75], ["M9", 192.46, 117.75], ["M9", 197.86, 117.75], ["M9", 203.26, 117.75], ["M9", 208.66, 117.75], ["M9", 214.06, 117.75], ["M9", 219.46, 117.75],
    ["M9", 224.86, 117.75], ["M9", 230.26, 117.75], ["M9", 235.66, 117.75],
    ["M9", 8.86, 167.75], ["M9", 14.26, 167.75], ["M9", 19.66, 167.75], ["M9", 25.06, 167.75], ["M9", 30.46, 167.75], ["M9", 35.86, 167.75], ["M9", 41.26, 167.75], ["M9", 46.66, 167.75],
    ["M9", 52.06, 167.75], ["M9", 57.46, 167.75], ["M9", 62.86, 167.75], ["M9", 68.26, 167.75], ["M9", 73.66, 167.75], ["M9", 79.06, 167.75], ["M9", 84.46, 167.75], ["M9", 89.86, 167.75],
    ["M9", 95.26, 167.75], ["M9", 100.66, 167.75], ["M9", 106.06, 167.75], ["M9", 111.46, 167.75], ["M9", 116.86, 167.75], ["M9", 122.26, 167.75], ["M9", 127.66, 167.75], ["M9", 133.06, 167.75],
    ["M9", 138.46, 167.75], ["M9", 143.86, 167.75], ["M9", 149.26, 167.75], ["M9", 154.66, 167.75], ["M9", 160.06, 167.75], ["M9", 165.46, 167.75], ["M9", 170.86, 167.75], ["M9", 176.26, 167.75],
    ["M9", 181.66, 167.75], ["M9", 187.06, 167.75], ["M9", 192.46, 167.75], ["M9", 197.86, 167.75], ["M9", 203.26, 167.75], ["M9", 208.66, 167.75], ["M9", 214.06, 167.75], ["M9", 219.46, 167.75],
    ["M9", 224.86, 167.75], ["M9", 230.26, 167.75], ["M9", 235.66, 167.75],
    ["M9", 8.86, 217.75], ["M9", 14.26, 217.75], ["M9", 19.66, 217.75], ["M9", 25.06, 217.75], ["M9", 30.46, 217.75], ["M9", 35.86, 217.75], ["M9", 41.26, 217.75], ["M9", 46.66, 217.75],
    ["M9", 52.06, 217.75], ["M9", 57.46, 217.75], ["M9", 62.86, 217.75], ["M9", 68.26, 217.75], ["M9", 73.66, 217.75], ["M9", 79.06, 217.75], ["M9", 84.46, 217.75], ["M9", 89.86, 217.75],
    ["M9", 95.26, 217.75], ["M9", 100.66, 217.75], ["M9", 106.06, 217.75], ["M9", 111.46, 217.75], ["M9", 116.86, 217.75], ["M9", 122.26, 217.75], ["M9", 127.66, 217.75], ["M9", 133.06, 217.75],
    ["M9", 138.46, 217.75], ["M9", 143.86, 217.75], ["M9", 149.26, 217.75], ["M9", 154.66, 217.75], ["M9", 160.06, 217.75], ["M9", 165.46, 217.75], ["M9", 170.86, 217.75], ["M9", 176.26, 217.75],
    ["M9", 181.66, 217.75], ["M9", 187.06, 217.75], ["M9", 192.46, 217.75], ["M9", 197.86, 217.75], ["M9", 203.26, 217.75], ["M9", 208.66, 217.75], ["M9", 214.06, 217.75], ["M9", 219.46, 217.75],
    ["M9", 224.86, 217.75], ["M9", 230.26, 217.75], ["M9", 235.66, 217.75],
    ["M9", 8.86, 267.75], ["M9", 14.26, 267.75], ["M9", 19.66, 267.75], ["M9", 25.06, 267.75], ["M9", 30.46, 267.75], ["M9", 35.86, 267.75], ["M9", 41.26, 267.75], ["M9", 46.66, 267.75],
    ["M9", 52.06, 267.75], ["M9", 57.46, 267.75], ["M9", 62.86, 267.75], ["M9", 68.26, 267.75], ["M9", 73.66, 267.75], ["M9", 79.06, 267.75], ["M9", 84.46, 267.75], ["M9", 89.86, 267.75],
    ["M9", 95.26, 267.75], ["M9", 100.66, 267.75], ["M9", 106.06, 267.75], ["M9", 111.46, 267.75], ["M9", 116.86, 267.75], ["M9", 122.26, 267.75], ["M9", 127.66, 267.75], ["M9", 133.06, 267.75],
    ["M9", 138.46, 267.75], ["M9", 143.86, 267.75], ["M9", 149.26, 267.75], ["M9", 154.66, 267.75], ["M9", 160.06, 267.75], ["M9", 165.46, 267.75], ["M9", 170.86, 267.75], ["M9", 176.26, 267.75],
    ["M9", 181.66, 267.75], ["M9", 187.06, 267.75], ["M9", 192.46, 267.75], ["M9", 197.86, 267.75], ["M9", 203.26, 267.75], ["M9", 208.66, 267.75], ["M9", 214.06, 267.75], ["M9", 219.46, 267.75],
    ["M9", 224.86, 267.75], ["M9", 230.26, 267.75], ["M9", 235.66, 267.75],
]
VSS = [
    ["M9", 6.16, 42.75], ["M9", 11.56, 42.75], ["M9", 16.96, 42.75], ["M9", 22.36, 42.75], ["M9", 27.76, 42.75], ["M9", 33.16, 42.75], ["M9", 38.56, 42.75], ["M9", 43.96, 42.75],
    ["M9", 49.36, 42.75], ["M9", 54.76, 42.75], ["M9", 60.16, 42.75], ["M9", 65.56, 42.75], ["M9", 70.96, 42.75], ["M9", 76.36, 42.75], ["M9", 81.76, 42.75], ["M9", 87.16, 42.75],
    ["M9", 92.56, 42.75], ["M9", 97.96, 42.75], ["M9", 103.36, 42.75], ["M9", 108.76, 42.75], ["M9", 114.16, 42.75], ["M9", 119.56, 42.75], ["M9", 124.96, 42.75], ["M9", 130.36, 42.75],
    ["M9", 135.76, 42.75], ["M9", 141.16, 42.75], ["M9", 146.56, 42.75], ["M9", 151.96, 42.75], ["M9", 157.36, 42.75], ["M9", 162.76, 42.75], ["M9", 168.16, 42.75], ["M9", 173.56, 42.75],
    ["M9", 178.96, 42.75], ["M9", 184.36, 42.75], ["M9", 189.76, 42.75], ["M9", 195.16, 42.75], ["M9", 200.56, 42.75], ["M9", 205.96, 42.75], ["M9", 211.36, 42.75], ["M9", 216.76, 42.75],
    ["M9", 222.16, 42.75], ["M9", 227.56, 42.75], ["M9", 232.96, 42.75],
    ["M9", 6.16, 92.75], ["M9", 11.56, 92.75], ["M9", 16.96, 92.75], ["M9", 22.36, 92.75], ["M9", 27.76, 92.75], ["M9", 33.16, 92.75], ["M9", 38.56, 92.75], ["M9", 43.96, 92.75],
    ["M9", 49.36, 92.75], ["M9", 54.76, 92.75], ["M9", 60.16, 92.75], ["M9", 65.56, 92.75], ["M9", 70.96, 92.75], ["M9", 76.36, 92.75], ["M9", 81.76, 92.75], ["M9", 87.16, 92.75],
    ["M9", 92.56, 92.75], ["M9", 97.96, 92.75], ["M9", 103.36, 92.75], ["M9", 108.76, 92.75], ["M9", 114.16, 92.75], ["M9", 119.56, 92.75], ["M9", 124.96, 92.75], ["M9", 130.36, 92.75],
    ["M9", 135.76, 92.75], ["M9", 141.16, 92.75], ["M9", 146.56, 92.75], ["M9", 151.96, 92.75], ["M9", 157.36, 92.75], ["M9", 162.76, 92.75], ["M9", 168.16, 92.75], ["M9", 173.56, 92.75],
    ["M9", 178.96, 92.75], ["M9", 184.36, 92.75], ["M9", 189.76, 92.75], ["M9", 195.16, 92.75], ["M9", 200.56, 92.75], ["M9", 205.96, 92.75], ["M9", 211.36, 92.75], ["M9", 216.76, 92.75],
    ["M9", 222.16, 92.75], ["M9", 227.56, 92.75], ["M9", 232.96, 92.75],
    ["M9", 6.16, 142.75], ["M9", 11.56, 142.75], ["M9", 16.96, 142.75], ["M9", 22.36, 142.75], ["M9", 27.76, 142.75], ["M9", 33.16, 142.75], ["M9", 38.56, 142.75], ["M9", 43.96, 142.75],
    ["M9", 49.36, 142.75], ["M9", 54.76, 142.75], ["M9", 60.16, 142.75], ["M9", 65.56, 142.75], ["M9", 70.96, 142.75], ["M9", 76.36, 142.75], ["M9", 81.76, 142.75], ["M9", 87.16, 142.75],
    ["M9", 92.56, 142.75], ["M9", 97.96, 142.75], ["M9", 103.36, 142.75], ["M9", 108.76, 142.75], ["M9", 114.16, 142.75], ["M9", 119.56, 142.75], ["M9", 124.96, 142.75], ["M9", 130.36, 142.75],
    ["M9", 135.76, 142.75], ["M9", 141.16, 142.75], ["M9", 146.56, 142.75], ["M9", 151.96, 142.75], ["M9", 157.36, 142.75], ["M9", 162.76, 142.75], ["M9", 168.16, 142.75], ["M9", 173.56, 142.75],
    ["M9", 178.96, 142.75], ["M9", 184.36, 142.75], ["M9", 189.76, 142.75], ["M9", 195.16, 142.75], ["M9", 200.56, 142.75], ["M9", 205.96, 142.75], ["M9", 211.36, 142.75], ["M9", 216.76, 142.75],
    ["M9", 222.16, 142.75], ["M9", 227.56, 142.75], ["M9", 232.96, 142.75],
    ["M9", 6.16, 192.75], ["M9", 11.56, 192.75], ["M9", 16.96, 192.75], ["M9", 22.36, 192.75], ["M9", 27.76, 192.75], ["M9", 33.16, 192.75], ["M9", 38.56, 192.75], ["M9", 43.96, 192.75],
    ["M9", 49.36, 192.75], ["M9", 54.76, 192.75], ["M9", 60.16, 192.75], ["M9", 65.56, 192.75], ["M9", 70.96, 192.75], ["M9", 76.36, 192.75], ["M9", 81.76, 192.75], ["M9", 87.16, 192.75],
    ["M9", 92.56, 192.75], ["M9", 97.96, 192.75], ["M9", 103.36, 192.75], ["M9", 108.76, 192.75], ["M9", 114.16, 192.75], ["M9", 119.56, 192.75], ["M9", 124.96, 192.75], ["M9", 130.36, 192.75],
    ["M9", 135.76, 192.75], ["M9", 141.16, 192.75], ["M9", 146.56, 192.75], ["M9", 151.96, 192.75], ["M9", 157.36, 192.75], ["M9", 162.76, 192.75], ["M9", 168.16, 192.75], ["M9", 173.56, 192.75],
    ["M9", 178.96, 192.75], ["M9", 184.36, 192.75], ["M9", 189.76, 192.75], ["M9", 195.16, 192.75], ["M9", 200.56, 192.75], ["M9", 205.96, 192.75], ["M9", 211.36, 192.75], ["M9", 216.76, 192.75],
    ["M9", 222.16, 192.75], ["M9", 227.56, 192.75], ["M9", 232.96, 192.75],
    ["M9", 6.16, 242.75], ["M9", 11.56, 242.75], ["M9", 16.96, 242.75], ["M9", 22.36, 242.75], ["M9", 27.76, 242.75], ["M9", 33.16, 242.75], ["M9", 38.56, 242.75], ["M9", 43.96, 242.75],
    ["M9", 49.36, 242.75], ["M9", 54.76, 242.75], ["M9", 60.16, 242.75], ["M9", 65.56, 242.75], ["M9", 70.96, 242.75], ["M9", 76.36, 242.75], ["M9", 81.76, 242.75], ["M9", 87.16, 242.75],
    ["M9", 92.56, 242.75], ["M9", 97.96, 242.75], ["M9", 103.36, 242.75], ["M9", 108.76, 242.75], ["M9", 114.16, 242.75], ["M9", 119.56, 242.75], ["M9", 124.96, 242.75], ["M9", 130.36, 242.75],
    ["M9", 135.76, 242.75], ["M9", 141.16, 242.75], ["M9", 146.56, 242.75], ["M9", 151.96, 242.75], ["M9", 157.36, 242.75], ["M9", 162.76, 242.75], ["M9", 168.16, 242.75], ["M9", 173.56, 242.75],
    ["M9", 178.96, 242.75], ["M9", 184.36, 242.75], ["M9", 189.76, 242.75], ["M9", 195.16, 242.75], ["M9", 200.56, 242.75], ["M9", 205.96, 242.75], ["M9", 211.36, 242.75], ["M9", 216.76, 242.75],
    ["M9", 222.16, 242.75], ["M9", 227.56, 242.75], ["M9", 232.96, 242.75],
    ["M9", 6.16, 292.75], ["M9", 11.56, 292.75], ["M9", 16.96, 292.75], ["M9", 22.36, 292.75], ["M9", 27.76, 292.75], ["M9", 33.16, 292.75], ["M9", 38.56, 292.75], ["M9", 43.96, 292.75],
    ["M9", 49.36, 292.75], ["M9", 54.76, 292.75], ["M9", 60.16, 292.75], ["M9", 65.56, 292.75], ["M9", 70.96, 292.75], ["M9", 76.36, 292.75], ["M9", 81.76, 292.75], ["M9", 87.16, 292.75],
    ["M9", 92.56, 292.75], ["M9", 97.96, 292.75], ["M9", 103.36, 292.75], ["M9", 108.76, 292.75], ["M9", 114.16, 292.75], ["M9", 119.56, 292.75], ["M9", 124.96, 292.75], ["M9", 130.36, 292.75],
    ["M9", 135.76, 292.75], ["M9", 141.16, 292.75], ["M9", 146.56, 292.75], ["M9", 151.96, 292.75], ["M9", 157.36, 292.75], ["M9", 162.76, 292.75], ["M9", 168.16, 292.75], ["M9", 173.56, 292.75],
    ["M9", 178.96, 292.75], ["M9", 184.36, 292.75], ["M9", 189.76, 292.75], ["M9", 195.16, 292.75], ["M9", 200.56, 292.75], ["M9", 205.96, 292.75], ["M9", 211.36, 292.75], ["M9", 216.76, 292.75],
    ["M9", 222.16, 292.75], ["M9", 227.56, 292.75], ["M9", 232.96, 292.75],
]
