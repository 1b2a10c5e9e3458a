# Top, 1.6 GHz grade: the same RTL, bench and flow as ebe_top, built with
# the settings of constraints/grades/ebe_top_1600.mk (make GRADE=1600) on the
# lane of the same grade

include = ["signoff/ebe_top_1600.limits.toml", "signoff/ebe_top_bumps.toml"]
design = "designs/ebe_top_1600.json"

[vars]
lane_views = "build/ebe_lane_1600/abstract"

[files]
synth = "build/ebe_top_1600/synth/ebe_top.v"
def = "build/ebe_top_1600/final/ebe_top.def"
gds = "build/ebe_top_1600/final/ebe_top.gds"

# Each mode's constraints read the settings of the level's speed grade.
[[mode]]
name = "func"
sdc = ["constraints/ebe_top_func.sdc"]
vars = { GRADE_SETTINGS = "constraints/grades/ebe_top_1600.mk" }

[[mode]]
name = "shift"
sdc = ["constraints/ebe_top_shift.sdc"]
vars = { GRADE_SETTINGS = "constraints/grades/ebe_top_1600.mk" }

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
# The lane of this grade has its own whole sign-off run.
report = "build/signoff/ebe_lane_1600/report.json"

# AHB-Lite inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]"]
reason = "the slave answers single 32-bit transfers only and gives every transfer the same response, so burst type, lock and protection are ignored, as AHB-Lite allows a slave to do; a transfer starts on htrans[1] (NONSEQ or SEQ), and BUSY, which only a burst can issue, reads as IDLE"

# Core reset: the pin enters a two-flop synchronizer at the west end, and
# the released reset is piped to the columns from there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta", "g_span_gate[*].u_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the core reset synchronizer and the span ports' synchronizers"

# In the shift mode scan_en is live, so a capture cycle takes rst_n into the
# same synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta", "g_span_gate[*].u_sync.meta"]
modes = ["shift"]
reason = "rst_n is asynchronous and reaches only the core reset synchronizer and the span ports' synchronizers; with scan_en low in a capture cycle of the shift mode it is taken as in the functional mode"

# Single-bit levels between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_core_reset.core_busy", "u_deadline.miss_sticky"]
reason = "a four-phase request and acknowledge between the AHB-Lite side and the core, the core's busy status, and each lane's sticky deadline-miss flag, each a level held until the other side has seen it"

# Bridge words, held while the handshake runs
[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_window", "u_bridge.request_word", "u_bridge.request_wdata"]
to = ["u_bridge.access_write", "u_bridge.access_window", "u_bridge.access_word", "u_bridge.access_wdata"]
reason = "the request word is loaded before the request rises and held until the acknowledge is seen; the core takes it on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata"]
to = ["u_ahb.hrdata"]
reason = "the read answer is loaded before the acknowledge rises and held until the request falls; hrdata takes it only once the synchronized acknowledge is seen"

# Scan inputs in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane[*].scan_in"]
modes = ["func"]
reason = "scan_en is held low in this mode, so the lanes' scan flops ignore their scan inputs; the shift mode times these paths against the shift clock"
