include = ["signoff/atu_top_deep_eco.limits.toml", "signoff/atu_top_deep.power.toml"]
design = "designs/atu_top_deep_eco.json"

# The deep top's bench took 25.7 to 42.2 s under load in the sign-off runs of release 1.3
# (run record "Release 1.3: the uninterrupted clean-checkout run"), near the 40 s that the
# bench check allows all runs together, so every time-out of this level is doubled.
patience = 2

[files]
synth = "build/synth/atu_top_deep_carry/netlist.v"
def = "build/top_deep_carry/final.def"
gds = "build/top_deep_carry/final.gds"

# FROZEN 1.4 TOP
# The ECO of release 1.5 starts from the routed 1.4 top as make rebuilds it (its DEF, which
# sign-off reads in place of the database).
# The 1.4 top is the 1.3 derivative top changed by the ECO of release 1.4; the 1.3 top's ports,
# pins, outline and tree stay, and its placement but for the six gates and the 224 cells of
# that ECO.
[frozen]
start = "build/top_deep_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_24048_", "_24047_", "_24050_", "_24049_", "_24045_", "_24044_", "_24043_", "_24474_", "_24038_", "_24037_", "_24412_", "_24409_", "_24411_", "_24408_", "_24407_", "_24416_", "_24415_", "_24410_", "_16579_", "_24414_", "_24413_"]
reason = "the ECO moves the D inputs of the command crossing's state and request registers and of the register file's FLT_* and CNT_* flags to their copied fan-in cones, so the 21 gates of the old cones that then drive nothing are removed; no other start cell moves or goes (added cells change none of the kept items)"

# ECO TARGETS
# From the patch, set before the sign-off run: the union of the five registers' cones and its
# start buffers in (89 cells), the 21 gates of the old cones out, no start cell moved.
# 134 nets gain or lose a pin. The router also moves neighbouring wires, about one for each
# such net in the 1.4 ECO, so the bound is twice that count with a few to spare. The margins of
# release 1.4 stay: setup at SS within 0.5 ps of its +89.1 ps, hold at FF within 1 ps of its
# +18.8 ps (the ECO stage's own timing reads the worst hold 0.5 ps lower, on a scan shift hop
# beside a rerouted net), and the drop within 0.01 points of its 1.47%.
[[goal]]
figure = "cells_added"
max = 89

[[goal]]
figure = "cells_removed"
max = 21

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 280

[[goal]]
figure = "setup_slack_ns"
min = 0.0886

[[goal]]
figure = "hold_slack_ns"
min = 0.0178

[[goal]]
figure = "ir_drop_pct"
max = 1.48

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atu_top_func.sdc", "constraints/atu_top_deep_eco.sdc"]
vars = { SCAN_INPUT_BUDGET_PS = "200", SCAN_OUTPUT_BUDGET_PS = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc", "constraints/atu_top_deep_eco.sdc"]

# OTHER PORT BUDGETS
# Scan data moves only in shift mode, at the 100 MHz of the requirements, and the chains of the
# west partitions cross the 675 um die to the scan pins on the east end of the spine. In func
# mode the scan ports stay timed against their clock with 200 ps outside the unit, as in the
# 1.2 GHz grade: with the fabric budgets the first routed pass missed by 16.8 ps at a scan output
# (run record "Derivative 1.3: first pass of the 1,023-segment unit", section Spine budgets).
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
lef = "build/lookup_deep/atu_lookup.lef"
gds = "build/lookup_deep/final.gds"
lib = { slow = "build/lookup_deep/atu_lookup_SS.lib", typical = "build/lookup_deep/atu_lookup_TT.lib", fast = "build/lookup_deep/atu_lookup_FF.lib" }
report = "build/signoff/atu_lookup_deep/report.json"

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
committed = "signoff/atu_top_deep.power.toml"
built = "build/top_deep/power_sources_deep.toml"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the two byte-address bits are ignored as the interface states"
