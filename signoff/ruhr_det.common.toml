# The timing audit of this block took 68 minutes in the whole run on R4, at the edge of one
# time-out, and the first release run, which shared the machine with DRC runs, was stopped by it.
patience = 2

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
from = ["u_control_plane.u_config_crossing.sent_*"]
reason = "layer count and block size, held from the request until the acknowledge returns and captured on the synchronized request (the registers take the names of their output ports)"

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

# Supply bumps stand on a 43.2 um checkerboard centred on the die, eight columns by three rows, each over an M9
# strap of its own rail. A bump's 16 um pad feeds that strap at four points along it. The points are written by
# scripts/bump_sites.py from the placed DEF and must be written again when the outline or the M9 straps move.
[power.sources]
VDD = [
  ["M9", 8.46, 15.60], ["M9", 8.46, 19.60], ["M9", 8.46, 23.60], ["M9", 8.46, 27.60],
  ["M9", 94.86, 15.60], ["M9", 94.86, 19.60], ["M9", 94.86, 23.60], ["M9", 94.86, 27.60],
  ["M9", 181.26, 15.60], ["M9", 181.26, 19.60], ["M9", 181.26, 23.60], ["M9", 181.26, 27.60],
  ["M9", 267.66, 15.60], ["M9", 267.66, 19.60], ["M9", 267.66, 23.60], ["M9", 267.66, 27.60],
  ["M9", 51.66, 58.80], ["M9", 51.66, 62.80], ["M9", 51.66, 66.80], ["M9", 51.66, 70.80],
  ["M9", 138.06, 58.80], ["M9", 138.06, 62.80], ["M9", 138.06, 66.80], ["M9", 138.06, 70.80],
  ["M9", 224.46, 58.80], ["M9", 224.46, 62.80], ["M9", 224.46, 66.80], ["M9", 224.46, 70.80],
  ["M9", 310.86, 58.80], ["M9", 310.86, 62.80], ["M9", 310.86, 66.80], ["M9", 310.86, 70.80],
  ["M9", 8.46, 102.00], ["M9", 8.46, 106.00], ["M9", 8.46, 110.00], ["M9", 8.46, 114.00],
  ["M9", 94.86, 102.00], ["M9", 94.86, 106.00], ["M9", 94.86, 110.00], ["M9", 94.86, 114.00],
  ["M9", 181.26, 102.00], ["M9", 181.26, 106.00], ["M9", 181.26, 110.00], ["M9", 181.26, 114.00],
  ["M9", 267.66, 102.00], ["M9", 267.66, 106.00], ["M9", 267.66, 110.00], ["M9", 267.66, 114.00]
]
VSS = [
  ["M9", 57.06, 15.60], ["M9", 57.06, 19.60], ["M9", 57.06, 23.60], ["M9", 57.06, 27.60],
  ["M9", 143.46, 15.60], ["M9", 143.46, 19.60], ["M9", 143.46, 23.60], ["M9", 143.46, 27.60],
  ["M9", 229.86, 15.60], ["M9", 229.86, 19.60], ["M9", 229.86, 23.60], ["M9", 229.86, 27.60],
  ["M9", 316.26, 15.60], ["M9", 316.26, 19.60], ["M9", 316.26, 23.60], ["M9", 316.26, 27.60],
  ["M9", 13.86, 58.80], ["M9", 13.86, 62.80], ["M9", 13.86, 66.80], ["M9", 13.86, 70.80],
  ["M9", 100.26, 58.80], ["M9", 100.26, 62.80], ["M9", 100.26, 66.80], ["M9", 100.26, 70.80],
  ["M9", 186.66, 58.80], ["M9", 186.66, 62.80], ["M9", 186.66, 66.80], ["M9", 186.66, 70.80],
  ["M9", 273.06, 58.80], ["M9", 273.06, 62.80], ["M9", 273.06, 66.80], ["M9", 273.06, 70.80],
  ["M9", 57.06, 102.00], ["M9", 57.06, 106.00], ["M9", 57.06, 110.00], ["M9", 57.06, 114.00],
  ["M9", 143.46, 102.00], ["M9", 143.46, 106.00], ["M9", 143.46, 110.00], ["M9", 143.46, 114.00],
  ["M9", 229.86, 102.00], ["M9", 229.86, 106.00], ["M9", 229.86, 110.00], ["M9", 229.86, 114.00],
  ["M9", 316.26, 102.00], ["M9", 316.26, 106.00], ["M9", 316.26, 110.00], ["M9", 316.26, 114.00]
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
