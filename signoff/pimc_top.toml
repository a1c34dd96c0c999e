# Top level sign-off
include = "signoff/pimc_top.limits.toml"
design = "designs/pimc_top.json"
patience = 3

# Where the partition flow writes its views
[vars]
branch_views = "build/branch/views"
branch_results = "build/branch/results/asap7/pimc_branch/eco"
# The top's hold ECO, or the routed base with -D top_results=build/top/results/asap7/pimc_top/base
top_results = "build/top/results/asap7/pimc_top/hold"

# ORFS results of the top flow
[files]
synth = "build/top/results/asap7/pimc_top/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# Functional mode holds test_mode and scan_en at 0
[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

# Scan shift at 10 ns
[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

# Scan clock forwarded to the AXI master on s_axi_aclk in shift, through the bypass mux
# and the open clock gate, as clk_axi_out is in functional mode
[[timing.clock]]
name = "clk_scan_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan ports in functional mode, held to the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Asynchronous resets, bounded by set_max_delay from a zero input delay
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock and test mode pins
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Hardened branch partition, placed eight times
[[macro]]
name = "pimc_branch"
lef = "$branch_views/pimc_branch.lef"
gds = "$branch_results/6_final.gds"
lib = { slow = "$branch_views/pimc_branch_slow.lib", typical = "$branch_views/pimc_branch_typ.lib", fast = "$branch_views/pimc_branch_fast.lib" }

# Register-file SRAM inside the partitions, typical view only
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Reset pins in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each enters a two-flop reset_sync on clk"

# Scan flops and the clock gates' test enables
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the top's chains are stitched after placement"

# AXI4-Lite bits that the register map leaves unused (Interface, Registers)
# Every register sits at a word address, and awprot and arprot are ignored.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
  "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "registers sit at word addresses and the protection bits are ignored, as the interface specifies"

# The responses are OKAY (00) or SLVERR (10), so their low bit is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite answers only OKAY and SLVERR here, whose low bit is 0"

# Bump array for IR analysis
# Each rail has 16 um pads 50 um apart, VSS offset 25 um east of VDD. Each pad feeds the M9
# straps of its net that lie under it. flow/top/bumps.py writes these lists for the die.
[power]
sources.VDD = [
  ["M9", 15.58, 21.5], ["M9", 15.58, 27.5], ["M9", 15.58, 33.5], ["M9", 20.98, 21.5], ["M9", 20.98, 27.5], ["M9", 20.98, 33.5], ["M9", 26.38, 21.5], ["M9", 26.38, 27.5], ["M9", 26.38, 33.5],
  ["M9", 69.58, 21.5], ["M9", 69.58, 27.5], ["M9", 69.58, 33.5], ["M9", 74.98, 21.5], ["M9", 74.98, 27.5], ["M9", 74.98, 33.5],
  ["M9", 118.18, 21.5], ["M9", 118.18, 27.5], ["M9", 118.18, 33.5], ["M9", 123.58, 21.5], ["M9", 123.58, 27.5], ["M9", 123.58, 33.5], ["M9", 128.98, 21.5], ["M9", 128.98, 27.5], ["M9", 128.98, 33.5],
  ["M9", 166.78, 21.5], ["M9", 166.78, 27.5], ["M9", 166.78, 33.5], ["M9", 172.18, 21.5], ["M9", 172.18, 27.5], ["M9", 172.18, 33.5], ["M9", 177.58, 21.5], ["M9", 177.58, 27.5], ["M9", 177.58, 33.5],
  ["M9", 215.38, 21.5], ["M9", 215.38, 27.5], ["M9", 215.38, 33.5], ["M9", 220.78, 21.5], ["M9", 220.78, 27.5], ["M9", 220.78, 33.5], ["M9", 226.18, 21.5], ["M9", 226.18, 27.5], ["M9", 226.18, 33.5],
  ["M9", 269.38, 21.5], ["M9", 269.38, 27.5], ["M9", 269.38, 33.5], ["M9", 274.78, 21.5], ["M9", 274.78, 27.5], ["M9", 274.78, 33.5],
  ["M9", 317.98, 21.5], ["M9", 317.98, 27.5], ["M9", 317.98, 33.5], ["M9", 323.38, 21.5], ["M9", 323.38, 27.5], ["M9", 323.38, 33.5], ["M9", 328.78, 21.5], ["M9", 328.78, 27.5], ["M9", 328.78, 33.5],
  ["M9", 366.58, 21.5], ["M9", 366.58, 27.5], ["M9", 366.58, 33.5], ["M9", 371.98, 21.5], ["M9", 371.98, 27.5], ["M9", 371.98, 33.5], ["M9", 377.38, 21.5], ["M9", 377.38, 27.5], ["M9", 377.38, 33.5],
  ["M9", 420.58, 21.5], ["M9", 420.58, 27.5], ["M9", 420.58, 33.5], ["M9", 425.98, 21.5], ["M9", 425.98, 27.5], ["M9", 425.98, 33.5],
  ["M9", 469.18, 21.5], ["M9", 469.18, 27.5], ["M9", 469.18, 33.5], ["M9", 474.58, 21.5], ["M9", 474.58, 27.5], ["M9", 474.58, 33.5],
  ["M9", 517.78, 21.5], ["M9", 517.78, 27.5], ["M9", 517.78, 33.5], ["M9", 523.18, 21.5], ["M9", 523.18, 27.5], ["M9", 523.18, 33.5], ["M9", 528.58, 21.5], ["M9", 528.58, 27.5], ["M9", 528.58, 33.5],
  ["M9", 15.58, 71.5], ["M9", 15.58, 77.5], ["M9", 15.58, 83.5], ["M9", 20.98, 71.5], ["M9", 20.98, 77.5], ["M9", 20.98, 83.5], ["M9", 26.38, 71.5], ["M9", 26.38, 77.5], ["M9", 26.38, 83.5],
  ["M9", 69.58, 71.5], ["M9", 69.58, 77.5], ["M9", 69.58, 83.5], ["M9", 74.98, 71.5], ["M9", 74.98, 77.5], ["M9", 74.98, 83.5],
  ["M9", 118.18, 71.5], ["M9", 118.18, 77.5], ["M9", 118.18, 83.5], ["M9", 123.58, 71.5], ["M9", 123.58, 77.5], ["M9", 123.58, 83.5], ["M9", 128.98, 71.5], ["M9", 128.98, 77.5], ["M9", 128.98, 83.5],
  ["M9", 166.78, 71.5], ["M9", 166.78, 77.5], ["M9", 166.78, 83.5], ["M9", 172.18, 71.5], ["M9", 172.18, 77.5], ["M9", 172.18, 83.5], ["M9", 177.58, 71.5], ["M9", 177.58, 77.5], ["M9", 177.58, 83.5],
  ["M9", 215.38, 71.5], ["M9", 215.38, 77.5], ["M9", 215.38, 83.5], ["M9", 220.78, 71.5], ["M9", 220.78, 77.5], ["M9", 220.78, 83.5], ["M9", 226.18, 71.5], ["M9", 226.18, 77.5], ["M9", 226.18, 83.5],
  ["M9", 269.38, 71.5], ["M9", 269.38, 77.5], ["M9", 269.38, 83.5], ["M9", 274.78, 71.5], ["M9", 274.78, 77.5], ["M9", 274.78, 83.5],
  ["M9", 317.98, 71.5], ["M9", 317.98, 77.5], ["M9", 317.98, 83.5], ["M9", 323.38, 71.5], ["M9", 323.38, 77.5], ["M9", 323.38, 83.5], ["M9", 328.78, 71.5], ["M9", 328.78, 77.5], ["M9", 328.78, 83.5],
  ["M9", 366.58, 71.5], ["M9", 366.58, 77.5], ["M9", 366.58, 83.5], ["M9", 371.98, 71.5], ["M9", 371.98, 77.5], ["M9", 371.98, 83.5], ["M9", 377.38, 71.5], ["M9", 377.38, 77.5], ["M9", 377.38, 83.5],
  ["M9", 420.58, 71.5], ["M9", 420.58, 77.5], ["M9", 420.58, 83.5], ["M9", 425.98, 71.5], ["M9", 425.98, 77.5], ["M9", 425.98, 83.5],
  ["M9", 469.18, 71.5], ["M9", 469.18, 77.5], ["M9", 469.18, 83.5], ["M9", 474.58, 71.5], ["M9", 474.58, 77.5], ["M9", 474.58, 83.5],
  ["M9", 517.78, 71.5], ["M9", 517.78, 77.5], ["M9", 517.78, 83.5], ["M9", 523.18, 71.5], ["M9", 523.18, 77.5], ["M9", 523.18, 83.5], ["M9", 528.58, 71.5], ["M9", 528.58, 77.5], ["M9", 528.58, 83.5],
  ["M9", 15.58, 121.5], ["M9", 15.58, 127.5], ["M9", 15.58, 133.5], ["M9", 20.98, 121.5], ["M9", 20.98, 127.5], ["M9", 20.98, 133.5], ["M9", 26.38, 121.5], ["M9", 26.38, 127.5], ["M9", 26.38, 133.5],
  ["M9", 69.58, 121.5], ["M9", 69.58, 127.5], ["M9", 69.58, 133.5], ["M9", 74.98, 121.5], ["M9", 74.98, 127.5], ["M9", 74.98, 133.5],
  ["M9", 118.18, 121.5], ["M9", 118.18, 127.5], ["M9", 118.18, 133.5], ["M9", 123.58, 121.5], ["M9", 123.58, 127.5], ["M9", 123.58, 133.5], ["M9", 128.98, 121.5], ["M9", 128.98, 127.5], ["M9", 128.98, 133.5],
  ["M9", 166.78, 121.5], ["M9", 166.78, 127.5], ["M9", 166.78, 133.5], ["M9", 172.18, 121.5], ["M9", 172.18, 127.5], ["M9", 172.18, 133.5], ["M9", 177.58, 121.5], ["M9", 177.58, 127.5], ["M9", 177.58, 133.5],
  ["M9", 215.38, 121.5], ["M9", 215.38, 127.5], ["M9", 215.38, 133.5], ["M9", 220.78, 121.5], ["M9", 220.78, 127.5], ["M9", 220.78, 133.5], ["M9", 226.18, 121.5], ["M9", 226.18, 127.5], ["M9", 226.18, 133.5],
  ["M9", 269.38, 121.5], ["M9", 269.38, 127.5], ["M9", 269.38, 133.5], ["M9", 274.78, 121.5], ["M9", 274.78, 127.5], ["M9", 274.78, 133.5],
  ["M9", 317.98, 121.5], ["M9", 317.98, 127.5], ["M9", 317.98, 133.5], ["M9", 323.38, 121.5], ["M9", 323.38, 127.5], ["M9", 323.38, 133.5], ["M9", 328.78, 121.5], ["M9", 328.78, 127.5], ["M9", 328.78, 133.5],
  ["M9", 366.58, 121.5], ["M9", 366.58, 127.5], ["M9", 366.58, 133.5], ["M9", 371.98, 121.5], ["M9", 371.98, 127.5], ["M9", 371.98, 133.5], ["M9", 377.38, 121.5], ["M9", 377.38, 127.5], ["M9", 377.38, 133.5],
  ["M9", 420.58, 121.5], ["M9", 420.58, 127.5], ["M9", 420.58, 133.5], ["M9", 425.98, 121.5], ["M9", 425.98, 127.5], ["M9", 425.98, 133.5],
  ["M9", 469.18, 121.5], ["M9", 469.18, 127.5], ["M9", 469.18, 133.5], ["M9", 474.58, 121.5], ["M9", 474.58, 127.5], ["M9", 474.58, 133.5],
  ["M9", 517.78, 121.5], ["M9", 517.78, 127.5], ["M9", 517.78, 133.5], ["M9", 523.18, 121.5], ["M9", 523.18, 127.5], ["M9", 523.18, 133.5], ["M9", 528.58, 121.5], ["M9", 528.58, 127.5], ["M9", 528.58, 133.5],
  ["M9", 15.58, 171.5], ["M9", 15.58, 177.5], ["M9", 15.58, 183.5], ["M9", 20.98, 171.5], ["M9", 20.98, 177.5], ["M9", 20.98, 183.5], ["M9", 26.38, 171.5], ["M9", 26.38, 177.5], ["M9", 26.38, 183.5],
  ["M9", 69.58, 171.5], ["M9", 69.58, 177.5], ["M9", 69.58, 183.5], ["M9", 74.98, 171.5], ["M9", 74.98, 177.5], ["M9", 74.98, 183.5],
  ["M9", 118.18, 171.5], ["M9", 118.18, 177.5], ["M9", 118.18, 183.5], ["M9", 123.58, 171.5], ["M9", 123.58, 177.5], ["M9", 123.58, 183.5], ["M9", 128.98, 171.5], ["M9", 128.98, 177.5], ["M9", 128.98, 183.5],
  ["M9", 166.78, 171.5], ["M9", 166.78, 177.5], ["M9", 166.78, 183.5], ["M9", 172.18, 171.5], ["M9", 172.18, 177.5], ["M9", 172.18, 183.5], ["M9", 177.58, 171.5], ["M9", 177.58, 177.5], ["M9", 177.58, 183.5],
  ["M9", 215.38, 171.5], ["M9", 215.38, 177.5], ["M9", 215.38, 183.5], ["M9", 220.78, 171.5], ["M9", 220.78, 177.5], ["M9", 220.78, 183.5], ["M9", 226.18, 171.5], ["M9", 226.18, 177.5], ["M9", 226.18, 183.5],
  ["M9", 269.38, 171.5], ["M9", 269.38, 177.5], ["M9", 269.38, 183.5], ["M9", 274.78, 171.5], ["M9", 274.78, 177.5], ["M9", 274.78, 183.5],
  ["M9", 317.98, 171.5], ["M9", 317.98, 177.5], ["M9", 317.98, 183.5], ["M9", 323.38, 171.5], ["M9", 323.38, 177.5], ["M9", 323.38, 183.5], ["M9", 328.78, 171.5], ["M9", 328.78, 177.5], ["M9", 328.78, 183.5],
  ["M9", 366.58, 171.5], ["M9", 366.58, 177.5], ["M9", 366.58, 183.5], ["M9", 371.98, 171.5], ["M9", 371.98, 177.5], ["M9", 371.98, 183.5], ["M9", 377.38, 171.5], ["M9", 377.38, 177.5], ["M9", 377.38, 183.5],
  ["M9", 420.58, 171.5], ["M9", 420.58, 177.5], ["M9", 420.58, 183.5], ["M9", 425.98, 171.5], ["M9", 425.98, 177.5], ["M9", 425.98, 183.5],
  ["M9", 469.18, 171.5], ["M9", 469.18, 177.5], ["M9", 469.18, 183.5], ["M9", 474.58, 171.5], ["M9", 474.58, 177.5], ["M9", 474.58, 183.5],
  ["M9", 517.78, 171.5], ["M9", 517.78, 177.5], ["M9", 517.78, 183.5], ["M9", 523.18, 171.5], ["M9", 523.18, 177.5], ["M9", 523.18, 183.5], ["M9", 528.58, 171.5], ["M9", 528.58, 177.5], ["M9", 528.58, 183.5],
  ["M9", 15.58, 221.5], ["M9", 15.58, 227.5], ["M9", 15.58, 233.5], ["M9", 20.98, 221.5], ["M9", 20.98, 227.5], ["M9", 20.98, 233.5], ["M9", 26.38, 221.5], ["M9", 26.38, 227.5], ["M9", 26.38, 233.5],
  ["M9", 69.58, 221.5], ["M9", 69.58, 227.5], ["M9", 69.58, 233.5], ["M9", 74.98, 221.5], ["M9", 74.98, 227.5], ["M9", 74.98, 233.5],
  ["M9", 118.18, 221.5], ["M9", 118.18, 227.5], ["M9", 118.18, 233.5], ["M9", 123.58, 221.5], ["M9", 123.58, 227.5], ["M9", 123.58, 233.5], ["M9", 128.98, 221.5], ["M9", 128.98, 227.5], ["M9", 128.98, 233.5],
  ["M9", 166.78, 221.5], ["M9", 166.78, 227.5], ["M9", 166.78, 233.5], ["M9", 172.18, 221.5], ["M9", 172.18, 227.5], ["M9", 172.18, 233.5], ["M9", 177.58, 221.5], ["M9", 177.58, 227.5], ["M9", 177.58, 233.5],
  ["M9", 215.38, 221.5], ["M9", 215.38, 227.5], ["M9", 215.38, 233.5], ["M9", 220.78, 221.5], ["M9", 220.78, 227.5], ["M9", 220.78, 233.5], ["M9", 226.18, 221.5], ["M9", 226.18, 227.5], ["M9", 226.18, 233.5],
  ["M9", 269.38, 221.5], ["M9", 269.38, 227.5], ["M9", 269.38, 233.5], ["M9", 274.78, 221.5], ["M9", 274.78, 227.5], ["M9", 274.78, 233.5],
  ["M9", 317.98, 221.5], ["M9", 317.98, 227.5], ["M9", 317.98, 233.5], ["M9", 323.38, 221.5], ["M9", 323.38, 227.5], ["M9", 323.38, 233.5], ["M9", 328.78, 221.5], ["M9", 328.78, 227.5], ["M9", 328.78, 233.5],
  ["M9", 366.58, 221.5], ["M9", 366.58, 227.5], ["M9", 366.58, 233.5], ["M9", 371.98, 221.5], ["M9", 371.98, 227.5], ["M9", 371.98, 233.5], ["M9", 377.38, 221.5], ["M9", 377.38, 227.5], ["M9", 377.38, 233.5],
  ["M9", 420.58, 221.5], ["M9", 420.58, 227.5], ["M9", 420.58, 233.5], ["M9", 425.98, 221.5], ["M9", 425.98, 227.5], ["M9", 425.98, 233.5],
  ["M9", 469.18, 221.5], ["M9", 469.18, 227.5], ["M9", 469.18, 233.5], ["M9", 474.58, 221.5], ["M9", 474.58, 227.5], ["M9", 474.58, 233.5],
  ["M9", 517.78, 221.5], ["M9", 517.78, 227.5], ["M9", 517.78, 233.5], ["M9", 523.18, 221.5], ["M9", 523.18, 227.5], ["M9", 523.18, 233.5], ["M9", 528.58, 221.5], ["M9", 528.58, 227.5], ["M9", 528.58, 233.5],
]
sources.VSS = [
  ["M9", 45.28, 21.5], ["M9", 45.28, 27.5], ["M9", 45.28, 33.5], ["M9", 50.68, 21.5], ["M9", 50.68, 27.5], ["M9", 50.68, 33.5],
  ["M9", 93.88, 21.5], ["M9", 93.88, 27.5], ["M9", 93.88, 33.5], ["M9", 99.28, 21.5], ["M9", 99.28, 27.5], ["M9", 99.28, 33.5], ["M9", 104.68, 21.5], ["M9", 104.68, 27.5], ["M9", 104.68, 33.5],
  ["M9", 142.48, 21.5], ["M9", 142.48, 27.5], ["M9", 142.48, 33.5], ["M9", 147.88, 21.5], ["M9", 147.88, 27.5], ["M9", 147.88, 33.5], ["M9", 153.28, 21.5], ["M9", 153.28, 27.5], ["M9", 153.28, 33.5],
  ["M9", 191.08, 21.5], ["M9", 191.08, 27.5], ["M9", 191.08, 33.5], ["M9", 196.48, 21.5], ["M9", 196.48, 27.5], ["M9", 196.48, 33.5], ["M9", 201.88, 21.5], ["M9", 201.88, 27.5], ["M9", 201.88, 33.5],
  ["M9", 245.08, 21.5], ["M9", 245.08, 27.5], ["M9", 245.08, 33.5], ["M9", 250.48, 21.5], ["M9", 250.48, 27.5], ["M9", 250.48, 33.5],
  ["M9", 293.68, 21.5], ["M9", 293.68, 27.5], ["M9", 293.68, 33.5], ["M9", 299.08, 21.5], ["M9", 299.08, 27.5], ["M9", 299.08, 33.5], ["M9", 304.48, 21.5], ["M9", 304.48, 27.5], ["M9", 304.48, 33.5],
  ["M9", 342.28, 21.5], ["M9", 342.28, 27.5], ["M9", 342.28, 33.5], ["M9", 347.68, 21.5], ["M9", 347.68, 27.5], ["M9", 347.68, 33.5], ["M9", 353.08, 21.5], ["M9", 353.08, 27.5], ["M9", 353.08, 33.5],
  ["M9", 390.88, 21.5], ["M9", 390.88, 27.5], ["M9", 390.88, 33.5], ["M9", 396.28, 21.5], ["M9", 396.28, 27.5], ["M9", 396.28, 33.5], ["M9", 401.68, 21.5], ["M9", 401.68, 27.5], ["M9", 401.68, 33.5],
  ["M9", 444.88, 21.5], ["M9", 444.88, 27.5], ["M9", 444.88, 33.5], ["M9", 450.28, 21.5], ["M9", 450.28, 27.5], ["M9", 450.28, 33.5],
  ["M9", 493.48, 21.5], ["M9", 493.48, 27.5], ["M9", 493.48, 33.5], ["M9", 498.88, 21.5], ["M9", 498.88, 27.5], ["M9", 498.88, 33.5], ["M9", 504.28, 21.5], ["M9", 504.28, 27.5], ["M9", 504.28, 33.5],
  ["M9", 542.08, 21.5], ["M9", 542.08, 27.5], ["M9", 542.08, 33.5], ["M9", 547.48, 21.5], ["M9", 547.48, 27.5], ["M9", 547.48, 33.5], ["M9", 552.88, 21.5], ["M9", 552.88, 27.5], ["M9", 552.88, 33.5],
  ["M9", 45.28, 71.5], ["M9", 45.28, 77.5], ["M9", 45.28, 83.5], ["M9", 50.68, 71.5], ["M9", 50.68, 77.5], ["M9", 50.68, 83.5],
  ["M9", 93.88, 71.5], ["M9", 93.88, 77.5], ["M9", 93.88, 83.5], ["M9", 99.28, 71.5], ["M9", 99.28, 77.5], ["M9", 99.28, 83.5], ["M9", 104.68, 71.5], ["M9", 104.68, 77.5], ["M9", 104.68, 83.5],
  ["M9", 142.48, 71.5], ["M9", 142.48, 77.5], ["M9", 142.48, 83.5], ["M9", 147.88, 71.5], ["M9", 147.88, 77.5], ["M9", 147.88, 83.5], ["M9", 153.28, 71.5], ["M9", 153.28, 77.5], ["M9", 153.28, 83.5],
  ["M9", 191.08, 71.5], ["M9", 191.08, 77.5], ["M9", 191.08, 83.5], ["M9", 196.48, 71.5], ["M9", 196.48, 77.5], ["M9", 196.48, 83.5], ["M9", 201.88, 71.5], ["M9", 201.88, 77.5], ["M9", 201.88, 83.5],
  ["M9", 245.08, 71.5], ["M9", 245.08, 77.5], ["M9", 245.08, 83.5], ["M9", 250.48, 71.5], ["M9", 250.48, 77.5], ["M9", 250.48, 83.5],
  ["M9", 293.68, 71.5], ["M9", 293.68, 77.5], ["M9", 293.68, 83.5], ["M9", 299.08, 71.5], ["M9", 299.08, 77.5], ["M9", 299.08, 83.5], ["M9", 304.48, 71.5], ["M9", 304.48, 77.5], ["M9", 304.48, 83.5],
  ["M9", 342.28, 71.5], ["M9", 342.28, 77.5], ["M9", 342.28, 83.5], ["M9", 347.68, 71.5], ["M9", 347.68, 77.5], ["M9", 347.68, 83.5], ["M9", 353.08, 71.5], ["M9", 353.08, 77.5], ["M9", 353.08, 83.5],
  ["M9", 390.88, 71.5], ["M9", 390.88, 77.5], ["M9", 390.88, 83.5], ["M9", 396.28, 71.5], ["M9", 396.28, 77.5], ["M9", 396.28, 83.5], ["M9", 401.68, 71.5], ["M9", 401.68, 77.5], ["M9", 401.68, 83.5],
  ["M9", 444.88, 71.5], ["M9", 444.88, 77.5], ["M9", 444.88, 83.5], ["M9", 450.28, 71.5], ["M9", 450.28, 77.5], ["M9", 450.28, 83.5],
  ["M9", 493.48, 71.5], ["M9", 493.48, 77.5], ["M9", 493.48, 83.5], ["M9", 498.88, 71.5], ["M9", 498.88, 77.5], ["M9", 498.88, 83.5], ["M9", 504.28, 71.5], ["M9", 504.28, 77.5], ["M9", 504.28, 83.5],
  ["M9", 542.08, 71.5], ["M9", 542.08, 77.5], ["M9", 542.08, 83.5], ["M9", 547.48, 71.5], ["M9", 547.48, 77.5], ["M9", 547.48, 83.5], ["M9", 552.88, 71.5], ["M9", 552.88, 77.5], ["M9", 552.88, 83.5],
  ["M9", 45.28, 121.5], ["M9", 45.28, 127.5], ["M9", 45.28, 133.5], ["M9", 50.68, 121.5], ["M9", 50.68, 127.5], ["M9", 50.68, 133.5],
  ["M9", 93.88, 121.5], ["M9", 93.88, 127.5], ["M9", 93.88, 133.5], ["M9", 99.28, 121.5], ["M9", 99.28, 127.5], ["M9", 99.28, 133.5], ["M9", 104.68, 121.5], ["M9", 104.68, 127.5], ["M9", 104.68, 133.5],
  ["M9", 142.48, 121.5], ["M9", 142.48, 127.5], ["M9", 142.48, 133.5], ["M9", 147.88, 121.5], ["M9", 147.88, 127.5], ["M9", 147.88, 133.5], ["M9", 153.28, 121.5], ["M9", 153.28, 127.5], ["M9", 153.28, 133.5],
  ["M9", 191.08, 121.5], ["M9", 191.08, 127.5], ["M9", 191.08, 133.5], ["M9", 196.48, 121.5], ["M9", 196.48, 127.5], ["M9", 196.48, 133.5], ["M9", 201.88, 121.5], ["M9", 201.88, 127.5], ["M9", 201.88, 133.5],
  ["M9", 245.08, 121.5], ["M9", 245.08, 127.5], ["M9", 245.08, 133.5], ["M9", 250.48, 121.5], ["M9", 250.48, 127.5], ["M9", 250.48, 133.5],
  ["M9", 293.68, 121.5], ["M9", 293.68, 127.5], ["M9", 293.68, 133.5], ["M9", 299.08, 121.5], ["M9", 299.08, 127.5], ["M9", 299.08, 133.5], ["M9", 304.48, 121.5], ["M9", 304.48, 127.5], ["M9", 304.48, 133.5],
  ["M9", 342.28, 121.5], ["M9", 342.28, 127.5], ["M9", 342.28, 133.5], ["M9", 347.68, 121.5], ["M9", 347.68, 127.5], ["M9", 347.68, 133.5], ["M9", 353.08, 121.5], ["M9", 353.08, 127.5], ["M9", 353.08, 133.5],
  ["M9", 390.88, 121.5], ["M9", 390.88, 127.5], ["M9", 390.88, 133.5], ["M9", 396.28, 121.5], ["M9", 396.28, 127.5], ["M9", 396.28, 133.5], ["M9", 401.68, 121.5], ["M9", 401.68, 127.5], ["M9", 401.68, 133.5],
  ["M9", 444.88, 121.5], ["M9", 444.88, 127.5], ["M9", 444.88, 133.5], ["M9", 450.28, 121.5], ["M9", 450.28, 127.5], ["M9", 450.28, 133.5],
  ["M9", 493.48, 121.5], ["M9", 493.48, 127.5], ["M9", 493.48, 133.5], ["M9", 498.88, 121.5], ["M9", 498.88, 127.5], ["M9", 498.88, 133.5], ["M9", 504.28, 121.5], ["M9", 504.28, 127.5], ["M9", 504.28, 133.5],
  ["M9", 542.08, 121.5], ["M9", 542.08, 127.5], ["M9", 542.08, 133.5], ["M9", 547.48, 121.5], ["M9", 547.48, 127.5], ["M9", 547.48, 133.5], ["M9", 552.88, 121.5], ["M9", 552.88, 127.5], ["M9", 552.88, 133.5],
  ["M9", 45.28, 171.5], ["M9", 45.28, 177.5], ["M9", 45.28, 183.5], ["M9", 50.68, 171.5], ["M9", 50.68, 177.5], ["M9", 50.68, 183.5],
  ["M9", 93.88, 171.5], ["M9", 93.88, 177.5], ["M9", 93.88, 183.5], ["M9", 99.28, 171.5], ["M9", 99.28, 177.5], ["M9", 99.28, 183.5], ["M9", 104.68, 171.5], ["M9", 104.68, 177.5], ["M9", 104.68, 183.5],
  ["M9", 142.48, 171.5], ["M9", 142.48, 177.5], ["M9", 142.48, 183.5], ["M9", 147.88, 171.5], ["M9", 147.88, 177.5], ["M9", 147.88, 183.5], ["M9", 153.28, 171.5], ["M9", 153.28, 177.5], ["M9", 153.28, 183.5],
  ["M9", 191.08, 171.5], ["M9", 191.08, 177.5], ["M9", 191.08, 183.5], ["M9", 196.48, 171.5], ["M9", 196.48, 177.5], ["M9", 196.48, 183.5], ["M9", 201.88, 171.5], ["M9", 201.88, 177.5], ["M9", 201.88, 183.5],
  ["M9", 245.08, 171.5], ["M9", 245.08, 177.5], ["M9", 245.08, 183.5], ["M9", 250.48, 171.5], ["M9", 250.48, 177.5], ["M9", 250.48, 183.5],
  ["M9", 293.68, 171.5], ["M9", 293.68, 177.5], ["M9", 293.68, 183.5], ["M9", 299.08, 171.5], ["M9", 299.08, 177.5], ["M9", 299.08, 183.5], ["M9", 304.48, 171.5], ["M9", 304.48, 177.5], ["M9", 304.48, 183.5],
  ["M9", 342.28, 171.5], ["M9", 342.28, 177.5], ["M9", 342.28, 183.5], ["M9", 347.68, 171.5], ["M9", 347.68, 177.5], ["M9", 347.68, 183.5], ["M9", 353.08, 171.5], ["M9", 353.08, 177.5], ["M9", 353.08, 183.5],
  ["M9", 390.88, 171.5], ["M9", 390.88, 177.5], ["M9", 390.88, 183.5], ["M9", 396.28, 171.5], ["M9", 396.28, 177.5], ["M9", 396.28, 183.5], ["M9", 401.68, 171.5], ["M9", 401.68, 177.5], ["M9", 401.68, 183.5],
  ["M9", 444.88, 171.5], ["M9", 444.88, 177.5], ["M9", 444.88, 183.5], ["M9", 450.28, 171.5], ["M9", 450.28, 177.5], ["M9", 450.28, 183.5],
  ["M9", 493.48, 171.5], ["M9", 493.48, 177.5], ["M9", 493.48, 183.5], ["M9", 498.88, 171.5], ["M9", 498.88, 177.5], ["M9", 498.88, 183.5], ["M9", 504.28, 171.5], ["M9", 504.28, 177.5], ["M9", 504.28, 183.5],
  ["M9", 542.08, 171.5], ["M9", 542.08, 177.5], ["M9", 542.08, 183.5], ["M9", 547.48, 171.5], ["M9", 547.48, 177.5], ["M9", 547.48, 183.5], ["M9", 552.88, 171.5], ["M9", 552.88, 177.5], ["M9", 552.88, 183.5],
  ["M9", 45.28, 221.5], ["M9", 45.28, 227.5], ["M9", 45.28, 233.5], ["M9", 50.68, 221.5], ["M9", 50.68, 227.5], ["M9", 50.68, 233.5],
  ["M9", 93.88, 221.5], ["M9", 93.88, 227.5], ["M9", 93.88, 233.5], ["M9", 99.28, 221.5], ["M9", 99.28, 227.5], ["M9", 99.28, 233.5], ["M9", 104.68, 221.5], ["M9", 104.68, 227.5], ["M9", 104.68, 233.5],
  ["M9", 142.48, 221.5], ["M9", 142.48, 227.5], ["M9", 142.48, 233.5], ["M9", 147.88, 221.5], ["M9", 147.88, 227.5], ["M9", 147.88, 233.5], ["M9", 153.28, 221.5], ["M9", 153.28, 227.5], ["M9", 153.28, 233.5],
  ["M9", 191.08, 221.5], ["M9", 191.08, 227.5], ["M9", 191.08, 233.5], ["M9", 196.48, 221.5], ["M9", 196.48, 227.5], ["M9", 196.48, 233.5], ["M9", 201.88, 221.5], ["M9", 201.88, 227.5], ["M9", 201.88, 233.5],
  ["M9", 245.08, 221.5], ["M9", 245.08, 227.5], ["M9", 245.08, 233.5], ["M9", 250.48, 221.5], ["M9", 250.48, 227.5], ["M9", 250.48, 233.5],
  ["M9", 293.68, 221.5], ["M9", 293.68, 227.5], ["M9", 293.68, 233.5], ["M9", 299.08, 221.5], ["M9", 299.08, 227.5], ["M9", 299.08, 233.5], ["M9", 304.48, 221.5], ["M9", 304.48, 227.5], ["M9", 304.48, 233.5],
  ["M9", 342.28, 221.5], ["M9", 342.28, 227.5], ["M9", 342.28, 233.5], ["M9", 347.68, 221.5], ["M9", 347.68, 227.5], ["M9", 347.68, 233.5], ["M9", 353.08, 221.5], ["M9", 353.08, 227.5], ["M9", 353.08, 233.5],
  ["M9", 390.88, 221.5], ["M9", 390.88, 227.5], ["M9", 390.88, 233.5], ["M9", 396.28, 221.5], ["M9", 396.28, 227.5], ["M9", 396.28, 233.5], ["M9", 401.68, 221.5], ["M9", 401.68, 227.5], ["M9", 401.68, 233.5],
  ["M9", 444.88, 221.5], ["M9", 444.88, 227.5], ["M9", 444.88, 233.5], ["M9", 450.28, 221.5], ["M9", 450.28, 227.5], ["M9", 450.28, 233.5],
  ["M9", 493.48, 221.5], ["M9", 493.48, 227.5], ["M9", 493.48, 233.5], ["M9", 498.88, 221.5], ["M9", 498.88, 227.5], ["M9", 498.88, 233.5], ["M9", 504.28, 221.5], ["M9", 504.28, 227.5], ["M9", 504.28, 233.5],
  ["M9", 542.08, 221.5], ["M9", 542.08, 227.5], ["M9", 542.08, 233.5], ["M9", 547.48, 221.5], ["M9", 547.48, 227.5], ["M9", 547.48, 233.5], ["M9", 552.88, 221.5], ["M9", 552.88, 227.5], ["M9", 552.88, 233.5],
]
