include = ["signoff/atu_top_fast.limits.toml", "signoff/atu_top.power.toml"]
design = "designs/atu_top_fast.json"

[files]
synth = "build/synth/atu_top_fast_carry/netlist.v"
def = "build/top_fast_carry/final.def"
gds = "build/top_fast_carry/final.gds"

# FROZEN 1.2 TOP
# The ECO of release 1.5 starts from the routed 1.2 top as make rebuilds it (its DEF, which
# sign-off reads in place of the database).
# The grade's top of release 1.2 kept the 1.0 top's outline, ports, pins and pin order, so the
# grade still drops into the chiplet floorplan and routing of the 1.0 top.
[frozen]
start = "build/top_fast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_23328_", "_23327_", "_23330_", "_23329_", "_23325_", "_23324_", "_23322_", "_23697_", "_23323_", "_23318_", "_23626_", "_23623_", "_23625_", "_23622_", "_23621_", "_23630_", "_23629_", "_23624_", "_16149_", "_23628_", "_23627_"]
reason = "the ECO moves the D inputs of the command crossing's state and request registers and of the register file's FLT_* and CNT_* flags to their copied fan-in cones, so the 21 gates of the old cones that then drive nothing are removed; no other start cell moves or goes (added cells change none of the kept items)"

# ECO TARGETS
# From the patch, set before the sign-off run: the union of the five registers' cones and its
# start buffers in (86 cells), the 21 gates of the old cones out, no start cell moved.
# 131 nets gain or lose a pin. The router also moves neighbouring wires, about one for each
# such net in the 1.4 ECO, so the bound is twice that count with a few to spare. The margins of
# release 1.2 stay: setup at SS within 0.5 ps of its +97.6 ps, hold at FF within 1 ps of its
# +12.5 ps (the ECO stage's own timing reads the worst hold 0.5 ps lower, on a scan shift hop
# beside a rerouted net), and the drop within 0.01 points of its 1.41%.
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
min = 0.0971

[[goal]]
figure = "hold_slack_ns"
min = 0.0115

[[goal]]
figure = "ir_drop_pct"
max = 1.42

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc"]
vars = { CORE_PERIOD_PS = "833", SCAN_INPUT_BUDGET_PS = "200", SCAN_OUTPUT_BUDGET_PS = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

# OTHER PORT BUDGETS
# Scan data moves only in shift mode, at the 100 MHz of the requirements, and the chains of the
# west partitions cross the die to the scan pins on the east end of the spine. In func mode
# the scan ports stay timed against their clock with 200 ps outside the unit (plan, section
# Speed grade 1.2 GHz).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
lef = "build/lookup_fast/atu_lookup.lef"
gds = "build/lookup_fast/final.gds"
lib = { slow = "build/lookup_fast/atu_lookup_SS.lib", typical = "build/lookup_fast/atu_lookup_TT.lib", fast = "build/lookup_fast/atu_lookup_FF.lib" }
report = "build/signoff/atu_lookup_fast/report.json"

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
built = "build/top_fast/power_sources.toml"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the two byte-address bits are ignored as the interface states"
