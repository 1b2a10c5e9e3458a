include = ["signoff/ebe_top.limits.toml", "signoff/ebe_top_bumps.toml"]
design = "designs/ebe_top.json"

[vars]
lane_views = "build/ebe_lane/abstract"

[files]
synth = "build/ebe_top/synth/ebe_top.v"
def = "build/ebe_top/final/ebe_top.def"
gds = "build/ebe_top/final/ebe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebe_top_shift.sdc"]

# Scan ports, idle in the functional mode, take the core budgets there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.265]

# Scan flops, chains and their ports are added after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The lane partition, hardened once and placed LANES times. Its abstract
# (LEF, layout and a Liberty view for each corner) comes from the lane's
# flow, so that the top can be read and its lane paths timed.
[[macro]]
name = "ebe_lane"
lef = "$lane_views/ebe_lane.lef"
gds = "$lane_views/ebe_lane.gds"
lib = { slow = "$lane_views/ebe_lane_ss.lib", typical = "$lane_views/ebe_lane_tt.lib", fast = "$lane_views/ebe_lane_ff.lib" }
