include = "signoff/twe_walker.limits.toml"
design = "designs/twe_walker.json"

[vars]
power_run = "test=virus"
walker_final = "build/flow/twe_walker/results/asap7/twe_walker/base"

[files]
synth = "build/flow/twe_walker/results/asap7/twe_walker/base/1_2_yosys.v"
odb = "$walker_final/6_final.odb"
gds = "$walker_final/6_final.gds"

# Port budgets
# Every walker port is driven and sampled by a register in the top's channel,
# and the walker keeps 600 ps of the period (Walrus-TWE specification, section
# "Timing budgets").
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains
# The RTL ties the scan outputs low, and the flow stitches the chains by
# location after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[mode]]
name = "func"
sdc = ["constraints/twe_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_walker.sdc"]

# Node and feature banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/views/fakeram_256x64.lib"

# Top memories, simulated in the bench where the walker stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Power from the virus run
# The macros' views carry no internal power and the idle 0.05 mW of leakage
# (make power-views), and each accessed macro adds 1.15 mW, so an accessed
# macro draws the 1.2 mW of the specification.
[power]
workload = "$power_run"
macro_mw.fakeram_256x64 = 1.15
