include = "signoff/ruhr_det.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ruhr_det/synth.v"
def = "build/flow/ruhr_det/final.def"
gds = "build/flow/ruhr_det/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# fabric reset, timed with the AHB-Lite inputs
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.8]

# scan ports at 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in shift mode, the smallest of which is 400 ps
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# SRAM models with a true write
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays out of the scan chains, so shift mode sees the same two-stage release"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_config_crossing.request*"]
reason = "configuration request, four-phase handshake from the fabric to the core"

[[crossing]]
scheme = "qualified"
from = ["u_control_plane.u_config_crossing.hold_*"]
reason = "layer count and block size, held from the request until the acknowledge returns and captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_config_crossing.acknowledge*", "u_control_plane.u_config_crossing.need*"]
reason = "configuration acknowledge, and the core's request for an automatic commit after its reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_plane.u_error_crossing.request*", "u_control_plane.u_error_crossing.acknowledge*"]
reason = "error events, one four-phase handshake for each kind"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_n_out*"]
reason = "released core reset, shown in STATUS.CORE_RESET"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

# Supply bumps stand on a 43.2 um checkerboard, twice the M9 strap pitch, each over a strap of its own rail. A bump's
# 16 um pad is fed at four points along that strap. The points are written by scripts/bump_sites.py from the
# placed DEF and must be written again when the outline or the M9 straps move.
[power.sources]
VDD = [
  ["M9", 30.96, 15.60], ["M9", 30.96, 19.60], ["M9", 30.96, 23.60], ["M9", 30.96, 27.60],
  ["M9", 117.36, 15.60], ["M9", 117.36, 19.60], ["M9", 117.36, 23.60], ["M9", 117.36, 27.60],
  ["M9", 203.76, 15.60], ["M9", 203.76, 19.60], ["M9", 203.76, 23.60], ["M9", 203.76, 27.60],
  ["M9", 290.16, 15.60], ["M9", 290.16, 19.60], ["M9", 290.16, 23.60], ["M9", 290.16, 27.60],
  ["M9", 74.16, 58.80], ["M9", 74.16, 62.80], ["M9", 74.16, 66.80], ["M9", 74.16, 70.80],
  ["M9", 160.56, 58.80], ["M9", 160.56, 62.80], ["M9", 160.56, 66.80], ["M9", 160.56, 70.80],
  ["M9", 246.96, 58.80], ["M9", 246.96, 62.80], ["M9", 246.96, 66.80], ["M9", 246.96, 70.80],
  ["M9", 30.96, 102.00], ["M9", 30.96, 106.00], ["M9", 30.96, 110.00], ["M9", 30.96, 114.00],
  ["M9", 117.36, 102.00], ["M9", 117.36, 106.00], ["M9", 117.36, 110.00], ["M9", 117.36, 114.00],
  ["M9", 203.76, 102.00], ["M9", 203.76, 106.00], ["M9", 203.76, 110.00], ["M9", 203.76, 114.00],
  ["M9", 290.16, 102.00], ["M9", 290.16, 106.00], ["M9", 290.16, 110.00], ["M9", 290.16, 114.00]
]
VSS = [
  ["M9", 70.96, 15.60], ["M9", 70.96, 19.60], ["M9", 70.96, 23.60], ["M9", 70.96, 27.60],
  ["M9", 157.36, 15.60], ["M9", 157.36, 19.60], ["M9", 157.36, 23.60], ["M9", 157.36, 27.60],
  ["M9", 243.76, 15.60], ["M9", 243.76, 19.60], ["M9", 243.76, 23.60], ["M9", 243.76, 27.60],
  ["M9", 27.76, 58.80], ["M9", 27.76, 62.80], ["M9", 27.76, 66.80], ["M9", 27.76, 70.80],
  ["M9", 114.16, 58.80], ["M9", 114.16, 62.80], ["M9", 114.16, 66.80], ["M9", 114.16, 70.80],
  ["M9", 200.56, 58.80], ["M9", 200.56, 62.80], ["M9", 200.56, 66.80], ["M9", 200.56, 70.80],
  ["M9", 286.96, 58.80], ["M9", 286.96, 62.80], ["M9", 286.96, 66.80], ["M9", 286.96, 70.80],
  ["M9", 70.96, 102.00], ["M9", 70.96, 106.00], ["M9", 70.96, 110.00], ["M9", 70.96, 114.00],
  ["M9", 157.36, 102.00], ["M9", 157.36, 106.00], ["M9", 157.36, 110.00], ["M9", 157.36, 114.00],
  ["M9", 243.76, 102.00], ["M9", 243.76, 106.00], ["M9", 243.76, 110.00], ["M9", 243.76, 114.00]
]

# structure of the final netlist
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]",
         "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the upper half of the read data comes only from the ID register, whose zero bits are constants"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
         "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
         "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
         "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "the interface specification ignores burst and protection information and the address above bit 11, and a transfer is active whenever htrans[1] is set, so htrans[0] is not read"
