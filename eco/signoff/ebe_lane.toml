include = "signoff/ebe_lane.limits.toml"
design = "designs/ebe_lane.json"

# The changed revision, run from the changed copy that make eco-tree builds
# under build/eco_tree: its RTL, cases and runs, the ECO's routed lane, and
# the changed RTL's own synthesis for the equivalence check.
[files]
synth = "build/ebe_lane/synth/ebe_lane.v"
def = "../eco_lane/orfs/results/asap7/ebe_lane/eco/6_final.def"
gds = "../eco_lane/orfs/results/asap7/ebe_lane/eco/6_final.gds"

# The base revision's routed, signed-off lane. The ECO keeps its clock tree,
# its pins and their order and its outline.
[frozen]
start = "../ebe_lane/final/ebe_lane.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_config.min_space_solder*", "u_merger.solder_limit*"]
reason = "the 29 new flops of MIN_SPACE_SOLDER and the second gap sum join existing leaves of the frozen tree"

# At most 150 cells added or moved in a lane
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 150

# Each mode's constraints read the settings of the level's speed grade.
[[mode]]
name = "func"
sdc = ["constraints/ebe_lane_func.sdc"]
vars = { GRADE_SETTINGS = "constraints/grades/ebe_lane_1500.mk" }

[[mode]]
name = "shift"
sdc = ["constraints/ebe_lane_shift.sdc"]
vars = { GRADE_SETTINGS = "constraints/grades/ebe_lane_1500.mk" }

# Spine-facing inputs: half of the flop-to-flop path to a spine flop, with
# 10 ps of hold margin below the spine flop's clock-to-output at FF. The
# scan ports, idle in this mode, take the same budgets.
[[timing.port]]
name = ["rec_valid", "rec_data*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.017, 0.323]

# Spine-facing outputs, with 10 ps of hold margin over the spine flop's hold
[[timing.port]]
name = ["rec_ready", "cfg_ack", "cfg_rdata*", "line_done", "scan_out*"]
modes = ["func"]
output_ns = [-0.012, 0.323]

# Span port: the top's span budgets and 40 ps for its wire to the die edge;
# span_ready also takes the top's clock derates each way
[[timing.port]]
name = ["span_ready"]
modes = ["func"]
input_ns = [-0.020, 0.380]

[[timing.port]]
name = ["span_valid", "span_data*"]
modes = ["func"]
output_ns = [-0.012, 0.305]

# Scan shift: 30% of the shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# Port bits that the lane never reads
[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "no lane register is wider than 10 bits, so write data above bit 9 is dropped; the record's lane field has been used by the top to route the record and is not looked at again"
