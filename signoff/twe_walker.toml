include = "signoff/twe_walker.limits.toml"
design = "designs/twe_walker.json"

[files]
synth = "build/flow/twe_walker/results/asap7/twe_walker/base/1_synth.v"
odb = "build/flow/twe_walker/results/asap7/twe_walker/base/6_final.odb"
gds = "build/flow/twe_walker/results/asap7/twe_walker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_walker.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/twe_walker.sdc"]
vars = { MODE = "shift" }

# Node and feature banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Top memories, simulated in the bench where the walker stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
