include = ["signoff/atu_top_eco.limits.toml", "signoff/atu_top.power.toml"]
design = "designs/atu_top_eco.json"

[files]
synth = "build/eco/synth/netlist.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

# FROZEN 1.0 TOP
# The ECO starts from the routed 1.0 top as make rebuilds it (its DEF, which sign-off reads
# in place of the database).
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_24468_"]
reason = "the patch removes the core reset from the status offer, so the AND2 _24468_ that gated the offer flop's D with the core reset is taken out; no other start cell moves or goes"

# ECO TARGETS
# From the patch, set before the sign-off run: one gate out, no cell in (the fill of the
# gate's six sites is not counted), no cell moved, and only the two nets that lose or gain
# a pin and the gate's own output net rerouted. The 1.0 margins stay: hold +12.5 ps at FF, setup +63.0 ps at SS,
# static drop 1.48% of the 1.5% share.
[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

[[goal]]
figure = "hold_slack_ns"
min = 0.0124

[[goal]]
figure = "setup_slack_ns"
min = 0.0625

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
