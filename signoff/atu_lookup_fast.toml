include = "signoff/atu_lookup_fast.limits.toml"
design = "designs/atu_lookup_fast.json"

[files]
synth = "build/synth/atu_lookup_fast/netlist.v"
def = "build/lookup_fast/final.def"
gds = "build/lookup_fast/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atu_lookup_func.sdc"]
vars = { CORE_PERIOD_PS = "833", SPINE_BUDGET_PS = "420", PARTITION_SCAN_BUDGET_PS = "500" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_lookup_shift.sdc"]

# PARTITION PORT BUDGETS
# The die-edge budgets are the top's plus 80 ps, as at 1.0 GHz. The spine side and the scan
# chain ends are derived for 0.833 ns in the plan (section Speed grade 1.2 GHz).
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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
