# Supply bump feed points come from scripts/bumps.py on the top floorplan
include = ["signoff/prs_top.limits.toml", "signoff/prs_top.bumps.toml"]
design = "designs/prs_top.json"

# Views of the hardened tile; an early run can point this at a placed tile's views
[vars]
tile_views = "build/flow/prs_tile/views"
top_results = "build/flow/prs_top/results/asap7/prs_top/base"
power_run = "test=workload"
power_mode = "func"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

# Workload of the power and drop checks, over the window of back-to-back
# headers; the shift figure comes from -D "power_run=test=shift +period_ns=5"
# -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
[power]
workload = "$power_run"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "$top_results/1_2_yosys.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prs_top.drivers.sdc", "constraints/prs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_top.drivers.sdc", "constraints/prs_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prs_top.drivers.sdc", "constraints/prs_top.capture.sdc"]

# Mask table SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Hardened tile
[[macro]]
name = "prs_tile"
lef = "$tile_views/prs_tile.lef"
gds = "$tile_views/prs_tile.gds"
lib = { slow = "$tile_views/prs_tile_slow.lib", typical = "$tile_views/prs_tile_typical.lib", fast = "$tile_views/prs_tile_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Lockup latches
[[allow]]
what = "latch"
names = ["u_tile_scan_*"]
reason = "DLLx1 lockup latches of the tiles' scan paths, where a chain steps to a later shift phase, and before the tail flop on the way back to phase 0"

# Response bit 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, clearing the first stage of a two-flop synchronizer on the core clock whose plain second stage asserts and releases the core reset at clock edges"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "AXI reset pin, asserted at once and released by a two-flop synchronizer on the AXI clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift", "capture"]
reason = "in test mode both pins bypass their synchronizers and the tester drives them as inputs timed against shift_clk0"
