include = "signoff/txs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/txs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txs/base/6_final.odb"
gds = "build/flow/results/asap7/txs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
