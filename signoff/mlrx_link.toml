include = "signoff/mlrx_link.limits.toml"
design = "designs/mlrx_link.json"

[files]
synth = "build/mlrx_link/synth.v"
odb = "build/mlrx_link/final.odb"
gds = "build/mlrx_link/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlrx_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlrx_link.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mlrx_link.capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
