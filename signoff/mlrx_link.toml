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

# Partition port budgets
# The north ports carry the top's 700 ps and 780 ps budgets plus 50 ps for
# the top's port buffer and wire; every south port runs flop to flop across
# the boundary, so each side takes half of the 941 ps cycle.
[[timing.port]]
name = ["lnk_evt_*", "lnk_bmp_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["dw_*", "pd_*", "jd_*", "cfg_*", "st_*", "time_base*", "core_rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Code that no input reaches
[[coverage.exclude]]
module = "mlrx_link_reset"
text = ["default: core_next = CORE_FREEZE;", "default: link_next = LINK_CLEAR;"]
reason = "Every arm of both state decoders assigns a named state, so an unused code (6 and 7 on the core side, 5 to 7 on the link side) can only be a power-up value of the state flops, which have no reset. No input leads to one."
