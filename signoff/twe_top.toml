include = "signoff/twe_top.limits.toml"
design = "designs/twe_top.json"
patience = 3

[files]
synth = "build/flow_top/results/asap7/twe_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/twe_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/twe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_top.sdc"]

# Staging memories, score table and walker banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
