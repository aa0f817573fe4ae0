include = "signoff/atu_lookup_deep.limits.toml"
design = "designs/atu_lookup_deep.json"

[files]
synth = "build/synth/atu_lookup_deep/netlist.v"
def = "build/lookup_deep/final.def"
gds = "build/lookup_deep/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atu_lookup_func.sdc"]
vars = { SPINE_BUDGET_PS = "560", PARTITION_SCAN_BUDGET_PS = "500" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_lookup_shift.sdc"]

# PARTITION PORT BUDGETS
# Fabric port, die-edge side: the top's 350 ps in and 400 ps out plus 80 ps for the top's port
# buffer and its wire across the 8 um margin, which is as wide as at 511 entries.
[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan chain ends: half the cycle each way, as at 511 entries. The top gives its scan ports 200
# ps outside the unit in func mode, which leaves its wire from a chain end to the port the rest.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Spine side (update broadcast, search result, fault record, events, reset): 560 ps outside the
# partition each way, because the top's spine wires are longer than at 511 entries. In the
# first routed pass the top took 355 ps from a broadcast register to the farthest partition
# pin and 399 ps from a partition pin to the fault log, where the partition took 218 ps in and
# 244 ps out, so 560 ps leaves both levels a similar margin
# (run record "Derivative 1.3: first pass of the 1,023-segment unit", section Spine budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode holds every port to at least the die-edge budgets; the shift constraints give the
# scan chain ends 5 ns each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MEMORIES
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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
