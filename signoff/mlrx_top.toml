include = "signoff/mlrx_top.limits.toml"
design = "design.json"

[files]
synth = "build/mlrx_top/synth.v"
odb = "build/mlrx_top/final.odb"
gds = "build/mlrx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlrx_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mlrx_top.capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
