# Top level sign-off
include = "signoff/pimc_top.limits.toml"
design = "designs/pimc_top.json"
patience = 3

# Where the partition flow writes its views
[vars]
branch_views = "build/branch/views"
branch_results = "build/branch/results/asap7/pimc_branch/base"

# ORFS results of the top flow
[files]
synth = "build/top/results/asap7/pimc_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/pimc_top/base/6_final.odb"
gds = "build/top/results/asap7/pimc_top/base/6_final.gds"

# Functional mode holds test_mode and scan_en at 0
[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

# Scan shift at 10 ns
[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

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

# Reset pins in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take scan data, so the reset pins are not sampled"

# Scan flops and the clock gates' test enables
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the top's chains are stitched after placement"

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
  ["M9", 15.58, 71.5], ["M9", 15.58, 77.5], ["M9", 15.58, 83.5], ["M9", 20.98, 71.5], ["M9", 20.98, 77.5], ["M9", 20.98, 83.5], ["M9", 26.38, 71.5], ["M9", 26.38, 77.5], ["M9", 26.38, 83.5],
  ["M9", 69.58, 71.5], ["M9", 69.58, 77.5], ["M9", 69.58, 83.5], ["M9", 74.98, 71.5], ["M9", 74.98, 77.5], ["M9", 74.98, 83.5],
  ["M9", 118.18, 71.5], ["M9", 118.18, 77.5], ["M9", 118.18, 83.5], ["M9", 123.58, 71.5], ["M9", 123.58, 77.5], ["M9", 123.58, 83.5], ["M9", 128.98, 71.5], ["M9", 128.98, 77.5], ["M9", 128.98, 83.5],
  ["M9", 166.78, 71.5], ["M9", 166.78, 77.5], ["M9", 166.78, 83.5], ["M9", 172.18, 71.5], ["M9", 172.18, 77.5], ["M9", 172.18, 83.5], ["M9", 177.58, 71.5], ["M9", 177.58, 77.5], ["M9", 177.58, 83.5],
  ["M9", 215.38, 71.5], ["M9", 215.38, 77.5], ["M9", 215.38, 83.5], ["M9", 220.78, 71.5], ["M9", 220.78, 77.5], ["M9", 220.78, 83.5], ["M9", 226.18, 71.5], ["M9", 226.18, 77.5], ["M9", 226.18, 83.5],
  ["M9", 269.38, 71.5], ["M9", 269.38, 77.5], ["M9", 269.38, 83.5], ["M9", 274.78, 71.5], ["M9", 274.78, 77.5], ["M9", 274.78, 83.5],
  ["M9", 317.98, 71.5], ["M9", 317.98, 77.5], ["M9", 317.98, 83.5], ["M9", 323.38, 71.5], ["M9", 323.38, 77.5], ["M9", 323.38, 83.5], ["M9", 328.78, 71.5], ["M9", 328.78, 77.5], ["M9", 328.78, 83.5],
  ["M9", 366.58, 71.5], ["M9", 366.58, 77.5], ["M9", 366.58, 83.5], ["M9", 371.98, 71.5], ["M9", 371.98, 77.5], ["M9", 371.98, 83.5], ["M9", 377.38, 71.5], ["M9", 377.38, 77.5], ["M9", 377.38, 83.5],
  ["M9", 15.58, 121.5], ["M9", 15.58, 127.5], ["M9", 15.58, 133.5], ["M9", 20.98, 121.5], ["M9", 20.98, 127.5], ["M9", 20.98, 133.5], ["M9", 26.38, 121.5], ["M9", 26.38, 127.5], ["M9", 26.38, 133.5],
  ["M9", 69.58, 121.5], ["M9", 69.58, 127.5], ["M9", 69.58, 133.5], ["M9", 74.98, 121.5], ["M9", 74.98, 127.5], ["M9", 74.98, 133.5],
  ["M9", 118.18, 121.5], ["M9", 118.18, 127.5], ["M9", 118.18, 133.5], ["M9", 123.58, 121.5], ["M9", 123.58, 127.5], ["M9", 123.58, 133.5], ["M9", 128.98, 121.5], ["M9", 128.98, 127.5], ["M9", 128.98, 133.5],
  ["M9", 166.78, 121.5], ["M9", 166.78, 127.5], ["M9", 166.78, 133.5], ["M9", 172.18, 121.5], ["M9", 172.18, 127.5], ["M9", 172.18, 133.5], ["M9", 177.58, 121.5], ["M9", 177.58, 127.5], ["M9", 177.58, 133.5],
  ["M9", 215.38, 121.5], ["M9", 215.38, 127.5], ["M9", 215.38, 133.5], ["M9", 220.78, 121.5], ["M9", 220.78, 127.5], ["M9", 220.78, 133.5], ["M9", 226.18, 121.5], ["M9", 226.18, 127.5], ["M9", 226.18, 133.5],
  ["M9", 269.38, 121.5], ["M9", 269.38, 127.5], ["M9", 269.38, 133.5], ["M9", 274.78, 121.5], ["M9", 274.78, 127.5], ["M9", 274.78, 133.5],
  ["M9", 317.98, 121.5], ["M9", 317.98, 127.5], ["M9", 317.98, 133.5], ["M9", 323.38, 121.5], ["M9", 323.38, 127.5], ["M9", 323.38, 133.5], ["M9", 328.78, 121.5], ["M9", 328.78, 127.5], ["M9", 328.78, 133.5],
  ["M9", 366.58, 121.5], ["M9", 366.58, 127.5], ["M9", 366.58, 133.5], ["M9", 371.98, 121.5], ["M9", 371.98, 127.5], ["M9", 371.98, 133.5], ["M9", 377.38, 121.5], ["M9", 377.38, 127.5], ["M9", 377.38, 133.5],
  ["M9", 15.58, 171.5], ["M9", 15.58, 177.5], ["M9", 15.58, 183.5], ["M9", 20.98, 171.5], ["M9", 20.98, 177.5], ["M9", 20.98, 183.5], ["M9", 26.38, 171.5], ["M9", 26.38, 177.5], ["M9", 26.38, 183.5],
  ["M9", 69.58, 171.5], ["M9", 69.58, 177.5], ["M9", 69.58, 183.5], ["M9", 74.98, 171.5], ["M9", 74.98, 177.5], ["M9", 74.98, 183.5],
  ["M9", 118.18, 171.5], ["M9", 118.18, 177.5], ["M9", 118.18, 183.5], ["M9", 123.58, 171.5], ["M9", 123.58, 177.5], ["M9", 123.58, 183.5], ["M9", 128.98, 171.5], ["M9", 128.98, 177.5], ["M9", 128.98, 183.5],
  ["M9", 166.78, 171.5], ["M9", 166.78, 177.5], ["M9", 166.78, 183.5], ["M9", 172.18, 171.5], ["M9", 172.18, 177.5], ["M9", 172.18, 183.5], ["M9", 177.58, 171.5], ["M9", 177.58, 177.5], ["M9", 177.58, 183.5],
  ["M9", 215.38, 171.5], ["M9", 215.38, 177.5], ["M9", 215.38, 183.5], ["M9", 220.78, 171.5], ["M9", 220.78, 177.5], ["M9", 220.78, 183.5], ["M9", 226.18, 171.5], ["M9", 226.18, 177.5], ["M9", 226.18, 183.5],
  ["M9", 269.38, 171.5], ["M9", 269.38, 177.5], ["M9", 269.38, 183.5], ["M9", 274.78, 171.5], ["M9", 274.78, 177.5], ["M9", 274.78, 183.5],
  ["M9", 317.98, 171.5], ["M9", 317.98, 177.5], ["M9", 317.98, 183.5], ["M9", 323.38, 171.5], ["M9", 323.38, 177.5], ["M9", 323.38, 183.5], ["M9", 328.78, 171.5], ["M9", 328.78, 177.5], ["M9", 328.78, 183.5],
  ["M9", 366.58, 171.5], ["M9", 366.58, 177.5], ["M9", 366.58, 183.5], ["M9", 371.98, 171.5], ["M9", 371.98, 177.5], ["M9", 371.98, 183.5], ["M9", 377.38, 171.5], ["M9", 377.38, 177.5], ["M9", 377.38, 183.5],
  ["M9", 15.58, 221.5], ["M9", 15.58, 227.5], ["M9", 15.58, 233.5], ["M9", 20.98, 221.5], ["M9", 20.98, 227.5], ["M9", 20.98, 233.5], ["M9", 26.38, 221.5], ["M9", 26.38, 227.5], ["M9", 26.38, 233.5],
  ["M9", 69.58, 221.5], ["M9", 69.58, 227.5], ["M9", 69.58, 233.5], ["M9", 74.98, 221.5], ["M9", 74.98, 227.5], ["M9", 74.98, 233.5],
  ["M9", 118.18, 221.5], ["M9", 118.18, 227.5], ["M9", 118.18, 233.5], ["M9", 123.58, 221.5], ["M9", 123.58, 227.5], ["M9", 123.58, 233.5], ["M9", 128.98, 221.5], ["M9", 128.98, 227.5], ["M9", 128.98, 233.5],
  ["M9", 166.78, 221.5], ["M9", 166.78, 227.5], ["M9", 166.78, 233.5], ["M9", 172.18, 221.5], ["M9", 172.18, 227.5], ["M9", 172.18, 233.5], ["M9", 177.58, 221.5], ["M9", 177.58, 227.5], ["M9", 177.58, 233.5],
  ["M9", 215.38, 221.5], ["M9", 215.38, 227.5], ["M9", 215.38, 233.5], ["M9", 220.78, 221.5], ["M9", 220.78, 227.5], ["M9", 220.78, 233.5], ["M9", 226.18, 221.5], ["M9", 226.18, 227.5], ["M9", 226.18, 233.5],
  ["M9", 269.38, 221.5], ["M9", 269.38, 227.5], ["M9", 269.38, 233.5], ["M9", 274.78, 221.5], ["M9", 274.78, 227.5], ["M9", 274.78, 233.5],
  ["M9", 317.98, 221.5], ["M9", 317.98, 227.5], ["M9", 317.98, 233.5], ["M9", 323.38, 221.5], ["M9", 323.38, 227.5], ["M9", 323.38, 233.5], ["M9", 328.78, 221.5], ["M9", 328.78, 227.5], ["M9", 328.78, 233.5],
  ["M9", 366.58, 221.5], ["M9", 366.58, 227.5], ["M9", 366.58, 233.5], ["M9", 371.98, 221.5], ["M9", 371.98, 227.5], ["M9", 371.98, 233.5], ["M9", 377.38, 221.5], ["M9", 377.38, 227.5], ["M9", 377.38, 233.5],
  ["M9", 15.58, 271.5], ["M9", 15.58, 277.5], ["M9", 15.58, 283.5], ["M9", 20.98, 271.5], ["M9", 20.98, 277.5], ["M9", 20.98, 283.5], ["M9", 26.38, 271.5], ["M9", 26.38, 277.5], ["M9", 26.38, 283.5],
  ["M9", 69.58, 271.5], ["M9", 69.58, 277.5], ["M9", 69.58, 283.5], ["M9", 74.98, 271.5], ["M9", 74.98, 277.5], ["M9", 74.98, 283.5],
  ["M9", 118.18, 271.5], ["M9", 118.18, 277.5], ["M9", 118.18, 283.5], ["M9", 123.58, 271.5], ["M9", 123.58, 277.5], ["M9", 123.58, 283.5], ["M9", 128.98, 271.5], ["M9", 128.98, 277.5], ["M9", 128.98, 283.5],
  ["M9", 166.78, 271.5], ["M9", 166.78, 277.5], ["M9", 166.78, 283.5], ["M9", 172.18, 271.5], ["M9", 172.18, 277.5], ["M9", 172.18, 283.5], ["M9", 177.58, 271.5], ["M9", 177.58, 277.5], ["M9", 177.58, 283.5],
  ["M9", 215.38, 271.5], ["M9", 215.38, 277.5], ["M9", 215.38, 283.5], ["M9", 220.78, 271.5], ["M9", 220.78, 277.5], ["M9", 220.78, 283.5], ["M9", 226.18, 271.5], ["M9", 226.18, 277.5], ["M9", 226.18, 283.5],
  ["M9", 269.38, 271.5], ["M9", 269.38, 277.5], ["M9", 269.38, 283.5], ["M9", 274.78, 271.5], ["M9", 274.78, 277.5], ["M9", 274.78, 283.5],
  ["M9", 317.98, 271.5], ["M9", 317.98, 277.5], ["M9", 317.98, 283.5], ["M9", 323.38, 271.5], ["M9", 323.38, 277.5], ["M9", 323.38, 283.5], ["M9", 328.78, 271.5], ["M9", 328.78, 277.5], ["M9", 328.78, 283.5],
  ["M9", 366.58, 271.5], ["M9", 366.58, 277.5], ["M9", 366.58, 283.5], ["M9", 371.98, 271.5], ["M9", 371.98, 277.5], ["M9", 371.98, 283.5], ["M9", 377.38, 271.5], ["M9", 377.38, 277.5], ["M9", 377.38, 283.5],
  ["M9", 15.58, 321.5], ["M9", 15.58, 327.5], ["M9", 15.58, 333.5], ["M9", 20.98, 321.5], ["M9", 20.98, 327.5], ["M9", 20.98, 333.5], ["M9", 26.38, 321.5], ["M9", 26.38, 327.5], ["M9", 26.38, 333.5],
  ["M9", 69.58, 321.5], ["M9", 69.58, 327.5], ["M9", 69.58, 333.5], ["M9", 74.98, 321.5], ["M9", 74.98, 327.5], ["M9", 74.98, 333.5],
  ["M9", 118.18, 321.5], ["M9", 118.18, 327.5], ["M9", 118.18, 333.5], ["M9", 123.58, 321.5], ["M9", 123.58, 327.5], ["M9", 123.58, 333.5], ["M9", 128.98, 321.5], ["M9", 128.98, 327.5], ["M9", 128.98, 333.5],
  ["M9", 166.78, 321.5], ["M9", 166.78, 327.5], ["M9", 166.78, 333.5], ["M9", 172.18, 321.5], ["M9", 172.18, 327.5], ["M9", 172.18, 333.5], ["M9", 177.58, 321.5], ["M9", 177.58, 327.5], ["M9", 177.58, 333.5],
  ["M9", 215.38, 321.5], ["M9", 215.38, 327.5], ["M9", 215.38, 333.5], ["M9", 220.78, 321.5], ["M9", 220.78, 327.5], ["M9", 220.78, 333.5], ["M9", 226.18, 321.5], ["M9", 226.18, 327.5], ["M9", 226.18, 333.5],
  ["M9", 269.38, 321.5], ["M9", 269.38, 327.5], ["M9", 269.38, 333.5], ["M9", 274.78, 321.5], ["M9", 274.78, 327.5], ["M9", 274.78, 333.5],
  ["M9", 317.98, 321.5], ["M9", 317.98, 327.5], ["M9", 317.98, 333.5], ["M9", 323.38, 321.5], ["M9", 323.38, 327.5], ["M9", 323.38, 333.5], ["M9", 328.78, 321.5], ["M9", 328.78, 327.5], ["M9", 328.78, 333.5],
  ["M9", 366.58, 321.5], ["M9", 366.58, 327.5], ["M9", 366.58, 333.5], ["M9", 371.98, 321.5], ["M9", 371.98, 327.5], ["M9", 371.98, 333.5], ["M9", 377.38, 321.5], ["M9", 377.38, 327.5], ["M9", 377.38, 333.5],
  ["M9", 15.58, 371.5], ["M9", 15.58, 377.5], ["M9", 15.58, 383.5], ["M9", 20.98, 371.5], ["M9", 20.98, 377.5], ["M9", 20.98, 383.5], ["M9", 26.38, 371.5], ["M9", 26.38, 377.5], ["M9", 26.38, 383.5],
  ["M9", 69.58, 371.5], ["M9", 69.58, 377.5], ["M9", 69.58, 383.5], ["M9", 74.98, 371.5], ["M9", 74.98, 377.5], ["M9", 74.98, 383.5],
  ["M9", 118.18, 371.5], ["M9", 118.18, 377.5], ["M9", 118.18, 383.5], ["M9", 123.58, 371.5], ["M9", 123.58, 377.5], ["M9", 123.58, 383.5], ["M9", 128.98, 371.5], ["M9", 128.98, 377.5], ["M9", 128.98, 383.5],
  ["M9", 166.78, 371.5], ["M9", 166.78, 377.5], ["M9", 166.78, 383.5], ["M9", 172.18, 371.5], ["M9", 172.18, 377.5], ["M9", 172.18, 383.5], ["M9", 177.58, 371.5], ["M9", 177.58, 377.5], ["M9", 177.58, 383.5],
  ["M9", 215.38, 371.5], ["M9", 215.38, 377.5], ["M9", 215.38, 383.5], ["M9", 220.78, 371.5], ["M9", 220.78, 377.5], ["M9", 220.78, 383.5], ["M9", 226.18, 371.5], ["M9", 226.18, 377.5], ["M9", 226.18, 383.5],
  ["M9", 269.38, 371.5], ["M9", 269.38, 377.5], ["M9", 269.38, 383.5], ["M9", 274.78, 371.5], ["M9", 274.78, 377.5], ["M9", 274.78, 383.5],
  ["M9", 317.98, 371.5], ["M9", 317.98, 377.5], ["M9", 317.98, 383.5], ["M9", 323.38, 371.5], ["M9", 323.38, 377.5], ["M9", 323.38, 383.5], ["M9", 328.78, 371.5], ["M9", 328.78, 377.5], ["M9", 328.78, 383.5],
  ["M9", 366.58, 371.5], ["M9", 366.58, 377.5], ["M9", 366.58, 383.5], ["M9", 371.98, 371.5], ["M9", 371.98, 377.5], ["M9", 371.98, 383.5], ["M9", 377.38, 371.5], ["M9", 377.38, 377.5], ["M9", 377.38, 383.5],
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
  ["M9", 45.28, 71.5], ["M9", 45.28, 77.5], ["M9", 45.28, 83.5], ["M9", 50.68, 71.5], ["M9", 50.68, 77.5], ["M9", 50.68, 83.5],
  ["M9", 93.88, 71.5], ["M9", 93.88, 77.5], ["M9", 93.88, 83.5], ["M9", 99.28, 71.5], ["M9", 99.28, 77.5], ["M9", 99.28, 83.5], ["M9", 104.68, 71.5], ["M9", 104.68, 77.5], ["M9", 104.68, 83.5],
  ["M9", 142.48, 71.5], ["M9", 142.48, 77.5], ["M9", 142.48, 83.5], ["M9", 147.88, 71.5], ["M9", 147.88, 77.5], ["M9", 147.88, 83.5], ["M9", 153.28, 71.5], ["M9", 153.28, 77.5], ["M9", 153.28, 83.5],
  ["M9", 191.08, 71.5], ["M9", 191.08, 77.5], ["M9", 191.08, 83.5], ["M9", 196.48, 71.5], ["M9", 196.48, 77.5], ["M9", 196.48, 83.5], ["M9", 201.88, 71.5], ["M9", 201.88, 77.5], ["M9", 201.88, 83.5],
  ["M9", 245.08, 71.5], ["M9", 245.08, 77.5], ["M9", 245.08, 83.5], ["M9", 250.48, 71.5], ["M9", 250.48, 77.5], ["M9", 250.48, 83.5],
  ["M9", 293.68, 71.5], ["M9", 293.68, 77.5], ["M9", 293.68, 83.5], ["M9", 299.08, 71.5], ["M9", 299.08, 77.5], ["M9", 299.08, 83.5], ["M9", 304.48, 71.5], ["M9", 304.48, 77.5], ["M9", 304.48, 83.5],
  ["M9", 342.28, 71.5], ["M9", 342.28, 77.5], ["M9", 342.28, 83.5], ["M9", 347.68, 71.5], ["M9", 347.68, 77.5], ["M9", 347.68, 83.5], ["M9", 353.08, 71.5], ["M9", 353.08, 77.5], ["M9", 353.08, 83.5],
  ["M9", 390.88, 71.5], ["M9", 390.88, 77.5], ["M9", 390.88, 83.5], ["M9", 396.28, 71.5], ["M9", 396.28, 77.5], ["M9", 396.28, 83.5], ["M9", 401.68, 71.5], ["M9", 401.68, 77.5], ["M9", 401.68, 83.5],
  ["M9", 45.28, 121.5], ["M9", 45.28, 127.5], ["M9", 45.28, 133.5], ["M9", 50.68, 121.5], ["M9", 50.68, 127.5], ["M9", 50.68, 133.5],
  ["M9", 93.88, 121.5], ["M9", 93.88, 127.5], ["M9", 93.88, 133.5], ["M9", 99.28, 121.5], ["M9", 99.28, 127.5], ["M9", 99.28, 133.5], ["M9", 104.68, 121.5], ["M9", 104.68, 127.5], ["M9", 104.68, 133.5],
  ["M9", 142.48, 121.5], ["M9", 142.48, 127.5], ["M9", 142.48, 133.5], ["M9", 147.88, 121.5], ["M9", 147.88, 127.5], ["M9", 147.88, 133.5], ["M9", 153.28, 121.5], ["M9", 153.28, 127.5], ["M9", 153.28, 133.5],
  ["M9", 191.08, 121.5], ["M9", 191.08, 127.5], ["M9", 191.08, 133.5], ["M9", 196.48, 121.5], ["M9", 196.48, 127.5], ["M9", 196.48, 133.5], ["M9", 201.88, 121.5], ["M9", 201.88, 127.5], ["M9", 201.88, 133.5],
  ["M9", 245.08, 121.5], ["M9", 245.08, 127.5], ["M9", 245.08, 133.5], ["M9", 250.48, 121.5], ["M9", 250.48, 127.5], ["M9", 250.48, 133.5],
  ["M9", 293.68, 121.5], ["M9", 293.68, 127.5], ["M9", 293.68, 133.5], ["M9", 299.08, 121.5], ["M9", 299.08, 127.5], ["M9", 299.08, 133.5], ["M9", 304.48, 121.5], ["M9", 304.48, 127.5], ["M9", 304.48, 133.5],
  ["M9", 342.28, 121.5], ["M9", 342.28, 127.5], ["M9", 342.28, 133.5], ["M9", 347.68, 121.5], ["M9", 347.68, 127.5], ["M9", 347.68, 133.5], ["M9", 353.08, 121.5], ["M9", 353.08, 127.5], ["M9", 353.08, 133.5],
  ["M9", 390.88, 121.5], ["M9", 390.88, 127.5], ["M9", 390.88, 133.5], ["M9", 396.28, 121.5], ["M9", 396.28, 127.5], ["M9", 396.28, 133.5], ["M9", 401.68, 121.5], ["M9", 401.68, 127.5], ["M9", 401.68, 133.5],
  ["M9", 45.28, 171.5], ["M9", 45.28, 177.5], ["M9", 45.28, 183.5], ["M9", 50.68, 171.5], ["M9", 50.68, 177.5], ["M9", 50.68, 183.5],
  ["M9", 93.88, 171.5], ["M9", 93.88, 177.5], ["M9", 93.88, 183.5], ["M9", 99.28, 171.5], ["M9", 99.28, 177.5], ["M9", 99.28, 183.5], ["M9", 104.68, 171.5], ["M9", 104.68, 177.5], ["M9", 104.68, 183.5],
  ["M9", 142.48, 171.5], ["M9", 142.48, 177.5], ["M9", 142.48, 183.5], ["M9", 147.88, 171.5], ["M9", 147.88, 177.5], ["M9", 147.88, 183.5], ["M9", 153.28, 171.5], ["M9", 153.28, 177.5], ["M9", 153.28, 183.5],
  ["M9", 191.08, 171.5], ["M9", 191.08, 177.5], ["M9", 191.08, 183.5], ["M9", 196.48, 171.5], ["M9", 196.48, 177.5], ["M9", 196.48, 183.5], ["M9", 201.88, 171.5], ["M9", 201.88, 177.5], ["M9", 201.88, 183.5],
  ["M9", 245.08, 171.5], ["M9", 245.08, 177.5], ["M9", 245.08, 183.5], ["M9", 250.48, 171.5], ["M9", 250.48, 177.5], ["M9", 250.48, 183.5],
  ["M9", 293.68, 171.5], ["M9", 293.68, 177.5], ["M9", 293.68, 183.5], ["M9", 299.08, 171.5], ["M9", 299.08, 177.5], ["M9", 299.08, 183.5], ["M9", 304.48, 171.5], ["M9", 304.48, 177.5], ["M9", 304.48, 183.5],
  ["M9", 342.28, 171.5], ["M9", 342.28, 177.5], ["M9", 342.28, 183.5], ["M9", 347.68, 171.5], ["M9", 347.68, 177.5], ["M9", 347.68, 183.5], ["M9", 353.08, 171.5], ["M9", 353.08, 177.5], ["M9", 353.08, 183.5],
  ["M9", 390.88, 171.5], ["M9", 390.88, 177.5], ["M9", 390.88, 183.5], ["M9", 396.28, 171.5], ["M9", 396.28, 177.5], ["M9", 396.28, 183.5], ["M9", 401.68, 171.5], ["M9", 401.68, 177.5], ["M9", 401.68, 183.5],
  ["M9", 45.28, 221.5], ["M9", 45.28, 227.5], ["M9", 45.28, 233.5], ["M9", 50.68, 221.5], ["M9", 50.68, 227.5], ["M9", 50.68, 233.5],
  ["M9", 93.88, 221.5], ["M9", 93.88, 227.5], ["M9", 93.88, 233.5], ["M9", 99.28, 221.5], ["M9", 99.28, 227.5], ["M9", 99.28, 233.5], ["M9", 104.68, 221.5], ["M9", 104.68, 227.5], ["M9", 104.68, 233.5],
  ["M9", 142.48, 221.5], ["M9", 142.48, 227.5], ["M9", 142.48, 233.5], ["M9", 147.88, 221.5], ["M9", 147.88, 227.5], ["M9", 147.88, 233.5], ["M9", 153.28, 221.5], ["M9", 153.28, 227.5], ["M9", 153.28, 233.5],
  ["M9", 191.08, 221.5], ["M9", 191.08, 227.5], ["M9", 191.08, 233.5], ["M9", 196.48, 221.5], ["M9", 196.48, 227.5], ["M9", 196.48, 233.5], ["M9", 201.88, 221.5], ["M9", 201.88, 227.5], ["M9", 201.88, 233.5],
  ["M9", 245.08, 221.5], ["M9", 245.08, 227.5], ["M9", 245.08, 233.5], ["M9", 250.48, 221.5], ["M9", 250.48, 227.5], ["M9", 250.48, 233.5],
  ["M9", 293.68, 221.5], ["M9", 293.68, 227.5], ["M9", 293.68, 233.5], ["M9", 299.08, 221.5], ["M9", 299.08, 227.5], ["M9", 299.08, 233.5], ["M9", 304.48, 221.5], ["M9", 304.48, 227.5], ["M9", 304.48, 233.5],
  ["M9", 342.28, 221.5], ["M9", 342.28, 227.5], ["M9", 342.28, 233.5], ["M9", 347.68, 221.5], ["M9", 347.68, 227.5], ["M9", 347.68, 233.5], ["M9", 353.08, 221.5], ["M9", 353.08, 227.5], ["M9", 353.08, 233.5],
  ["M9", 390.88, 221.5], ["M9", 390.88, 227.5], ["M9", 390.88, 233.5], ["M9", 396.28, 221.5], ["M9", 396.28, 227.5], ["M9", 396.28, 233.5], ["M9", 401.68, 221.5], ["M9", 401.68, 227.5], ["M9", 401.68, 233.5],
  ["M9", 45.28, 271.5], ["M9", 45.28, 277.5], ["M9", 45.28, 283.5], ["M9", 50.68, 271.5], ["M9", 50.68, 277.5], ["M9", 50.68, 283.5],
  ["M9", 93.88, 271.5], ["M9", 93.88, 277.5], ["M9", 93.88, 283.5], ["M9", 99.28, 271.5], ["M9", 99.28, 277.5], ["M9", 99.28, 283.5], ["M9", 104.68, 271.5], ["M9", 104.68, 277.5], ["M9", 104.68, 283.5],
  ["M9", 142.48, 271.5], ["M9", 142.48, 277.5], ["M9", 142.48, 283.5], ["M9", 147.88, 271.5], ["M9", 147.88, 277.5], ["M9", 147.88, 283.5], ["M9", 153.28, 271.5], ["M9", 153.28, 277.5], ["M9", 153.28, 283.5],
  ["M9", 191.08, 271.5], ["M9", 191.08, 277.5], ["M9", 191.08, 283.5], ["M9", 196.48, 271.5], ["M9", 196.48, 277.5], ["M9", 196.48, 283.5], ["M9", 201.88, 271.5], ["M9", 201.88, 277.5], ["M9", 201.88, 283.5],
  ["M9", 245.08, 271.5], ["M9", 245.08, 277.5], ["M9", 245.08, 283.5], ["M9", 250.48, 271.5], ["M9", 250.48, 277.5], ["M9", 250.48, 283.5],
  ["M9", 293.68, 271.5], ["M9", 293.68, 277.5], ["M9", 293.68, 283.5], ["M9", 299.08, 271.5], ["M9", 299.08, 277.5], ["M9", 299.08, 283.5], ["M9", 304.48, 271.5], ["M9", 304.48, 277.5], ["M9", 304.48, 283.5],
  ["M9", 342.28, 271.5], ["M9", 342.28, 277.5], ["M9", 342.28, 283.5], ["M9", 347.68, 271.5], ["M9", 347.68, 277.5], ["M9", 347.68, 283.5], ["M9", 353.08, 271.5], ["M9", 353.08, 277.5], ["M9", 353.08, 283.5],
  ["M9", 390.88, 271.5], ["M9", 390.88, 277.5], ["M9", 390.88, 283.5], ["M9", 396.28, 271.5], ["M9", 396.28, 277.5], ["M9", 396.28, 283.5], ["M9", 401.68, 271.5], ["M9", 401.68, 277.5], ["M9", 401.68, 283.5],
  ["M9", 45.28, 321.5], ["M9", 45.28, 327.5], ["M9", 45.28, 333.5], ["M9", 50.68, 321.5], ["M9", 50.68, 327.5], ["M9", 50.68, 333.5],
  ["M9", 93.88, 321.5], ["M9", 93.88, 327.5], ["M9", 93.88, 333.5], ["M9", 99.28, 321.5], ["M9", 99.28, 327.5], ["M9", 99.28, 333.5], ["M9", 104.68, 321.5], ["M9", 104.68, 327.5], ["M9", 104.68, 333.5],
  ["M9", 142.48, 321.5], ["M9", 142.48, 327.5], ["M9", 142.48, 333.5], ["M9", 147.88, 321.5], ["M9", 147.88, 327.5], ["M9", 147.88, 333.5], ["M9", 153.28, 321.5], ["M9", 153.28, 327.5], ["M9", 153.28, 333.5],
  ["M9", 191.08, 321.5], ["M9", 191.08, 327.5], ["M9", 191.08, 333.5], ["M9", 196.48, 321.5], ["M9", 196.48, 327.5], ["M9", 196.48, 333.5], ["M9", 201.88, 321.5], ["M9", 201.88, 327.5], ["M9", 201.88, 333.5],
  ["M9", 245.08, 321.5], ["M9", 245.08, 327.5], ["M9", 245.08, 333.5], ["M9", 250.48, 321.5], ["M9", 250.48, 327.5], ["M9", 250.48, 333.5],
  ["M9", 293.68, 321.5], ["M9", 293.68, 327.5], ["M9", 293.68, 333.5], ["M9", 299.08, 321.5], ["M9", 299.08, 327.5], ["M9", 299.08, 333.5], ["M9", 304.48, 321.5], ["M9", 304.48, 327.5], ["M9", 304.48, 333.5],
  ["M9", 342.28, 321.5], ["M9", 342.28, 327.5], ["M9", 342.28, 333.5], ["M9", 347.68, 321.5], ["M9", 347.68, 327.5], ["M9", 347.68, 333.5], ["M9", 353.08, 321.5], ["M9", 353.08, 327.5], ["M9", 353.08, 333.5],
  ["M9", 390.88, 321.5], ["M9", 390.88, 327.5], ["M9", 390.88, 333.5], ["M9", 396.28, 321.5], ["M9", 396.28, 327.5], ["M9", 396.28, 333.5], ["M9", 401.68, 321.5], ["M9", 401.68, 327.5], ["M9", 401.68, 333.5],
  ["M9", 45.28, 371.5], ["M9", 45.28, 377.5], ["M9", 45.28, 383.5], ["M9", 50.68, 371.5], ["M9", 50.68, 377.5], ["M9", 50.68, 383.5],
  ["M9", 93.88, 371.5], ["M9", 93.88, 377.5], ["M9", 93.88, 383.5], ["M9", 99.28, 371.5], ["M9", 99.28, 377.5], ["M9", 99.28, 383.5], ["M9", 104.68, 371.5], ["M9", 104.68, 377.5], ["M9", 104.68, 383.5],
  ["M9", 142.48, 371.5], ["M9", 142.48, 377.5], ["M9", 142.48, 383.5], ["M9", 147.88, 371.5], ["M9", 147.88, 377.5], ["M9", 147.88, 383.5], ["M9", 153.28, 371.5], ["M9", 153.28, 377.5], ["M9", 153.28, 383.5],
  ["M9", 191.08, 371.5], ["M9", 191.08, 377.5], ["M9", 191.08, 383.5], ["M9", 196.48, 371.5], ["M9", 196.48, 377.5], ["M9", 196.48, 383.5], ["M9", 201.88, 371.5], ["M9", 201.88, 377.5], ["M9", 201.88, 383.5],
  ["M9", 245.08, 371.5], ["M9", 245.08, 377.5], ["M9", 245.08, 383.5], ["M9", 250.48, 371.5], ["M9", 250.48, 377.5], ["M9", 250.48, 383.5],
  ["M9", 293.68, 371.5], ["M9", 293.68, 377.5], ["M9", 293.68, 383.5], ["M9", 299.08, 371.5], ["M9", 299.08, 377.5], ["M9", 299.08, 383.5], ["M9", 304.48, 371.5], ["M9", 304.48, 377.5], ["M9", 304.48, 383.5],
  ["M9", 342.28, 371.5], ["M9", 342.28, 377.5], ["M9", 342.28, 383.5], ["M9", 347.68, 371.5], ["M9", 347.68, 377.5], ["M9", 347.68, 383.5], ["M9", 353.08, 371.5], ["M9", 353.08, 377.5], ["M9", 353.08, 383.5],
  ["M9", 390.88, 371.5], ["M9", 390.88, 377.5], ["M9", 390.88, 383.5], ["M9", 396.28, 371.5], ["M9", 396.28, 377.5], ["M9", 396.28, 383.5], ["M9", 401.68, 371.5], ["M9", 401.68, 377.5], ["M9", 401.68, 383.5],
]
