include = ["signoff/atu_top_eco.limits.toml", "signoff/atu_top.power.toml"]
design = "designs/atu_top_eco.json"

[files]
synth = "build/synth/atu_top_carry/netlist.v"
def = "build/top_carry/final.def"
gds = "build/top_carry/final.gds"

# FROZEN 1.1 TOP
# The ECO of release 1.5 starts from the routed 1.1 top as make rebuilds it (its DEF, which
# sign-off reads in place of the database).
# The 1.1 top is the 1.0 top changed by the ECO of release 1.1, so the 1.0 top's ports, pins,
# outline, tree and placement stay as well, without the AND2 _24468_ that release took out.
[frozen]
start = "build/eco/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_24176_", "_24175_", "_24179_", "_24177_", "_24174_", "_24173_", "_24171_", "_24514_", "_24172_", "_24167_", "_24456_", "_24453_", "_24455_", "_24452_", "_24451_", "_24460_", "_24459_", "_24454_", "_16542_", "_24458_", "_24457_"]
reason = "the ECO moves the D inputs of the command crossing's state and request registers and of the register file's FLT_* and CNT_* flags to their copied fan-in cones, so the 21 gates of the old cones that then drive nothing are removed; no other start cell moves or goes (added cells change none of the kept items)"

# ECO TARGETS
# From the patch, set before the sign-off run: the union of the five registers' cones and its
# start buffers in (86 cells), the 21 gates of the old cones out, no start cell moved.
# 132 nets gain or lose a pin. The router also moves neighbouring wires, about one for each
# such net in the 1.4 ECO, so the bound is twice that count with a few to spare. The margins of
# release 1.1 stay: setup at SS within 0.5 ps of its +63.0 ps, hold at FF within 1 ps of its
# +12.5 ps (the ECO stage's own timing reads the worst hold 0.5 ps lower, on a scan shift hop
# beside a rerouted net), and the drop within 0.01 points of its 1.48%.
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_removed"
max = 21

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 270

[[goal]]
figure = "setup_slack_ns"
min = 0.0625

[[goal]]
figure = "hold_slack_ns"
min = 0.0115

[[goal]]
figure = "ir_drop_pct"
max = 1.49

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

# OTHER PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PARTITION
[[macro]]
name = "atu_lookup"
lef = "build/lookup/atu_lookup.lef"
gds = "build/lookup/final.gds"
lib = { slow = "build/lookup/atu_lookup_SS.lib", typical = "build/lookup/atu_lookup_TT.lib", fast = "build/lookup/atu_lookup_FF.lib" }
report = "build/signoff/atu_lookup/report.json"

# MEMORIES INSIDE THE PARTITION
# The kit's views with the clock energy of the power plan (flow/sram_power.py); timing as the kit's.
[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]
lib = { slow = "build/kit/fakeram_32x46.lib", typical = "build/kit/fakeram_32x46.lib", fast = "build/kit/fakeram_32x46.lib" }

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]
lib = { slow = "build/kit/fakeram7_64x21.lib", typical = "build/kit/fakeram7_64x21.lib", fast = "build/kit/fakeram7_64x21.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
lib = { slow = "build/kit/fakeram7_128x64.lib", typical = "build/kit/fakeram7_128x64.lib", fast = "build/kit/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]
lib = { slow = "build/kit/fakeram7_256x34.lib", typical = "build/kit/fakeram7_256x34.lib", fast = "build/kit/fakeram7_256x34.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }

# RESETS AND CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_crossing.request", "u_cmd_crossing.ack", "u_status_crossing.offer", "u_status_crossing.taken", "u_core_reset_seq.core_reset_flag", "u_fault_log.nonempty"]
reason = "handshake levels and status flags, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.hold_op", "u_cmd_crossing.hold_seq", "u_cmd_crossing.hold_port", "u_cmd_crossing.hold_perm", "u_cmd_crossing.hold_bound", "u_cmd_crossing.hold_length", "u_cmd_crossing.hold_target"]
reason = "command fields held stable while the request is high; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held"]
reason = "status bundle held while it is offered; the APB side loads it on the synchronized offer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/atu_top.power.toml"
built = "build/top/power_sources.toml"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the two byte-address bits are ignored as the interface states"
