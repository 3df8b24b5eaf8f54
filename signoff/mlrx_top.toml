include = "signoff/mlrx_top.limits.toml"
design = "design.json"
patience = 3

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

# The hardened partition, from its own level's build
[[macro]]
name = "mlrx_link"
lef = "build/mlrx_link/final/mlrx_link.lef"
gds = "build/mlrx_link/final.gds"
lib = { slow = "build/mlrx_link/final/mlrx_link_slow.lib", typical = "build/mlrx_link/final/mlrx_link_typical.lib", fast = "build/mlrx_link/final/mlrx_link_fast.lib" }

# Scan ports in the functional mode, and every port in the test modes,
# where scan_clk's 10 ns cycle gives each side half
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Code that no input reaches
[[coverage.exclude]]
module = "mlrx_link_reset"
text = ["default: core_next = CORE_FREEZE;", "default: link_next = LINK_CLEAR;"]
reason = "Every arm of both state decoders assigns a named state, so an unused code (6 and 7 on the core side, 5 to 7 on the link side) can only be a power-up value of the state flops, which have no reset. No input leads to one."

[[coverage.exclude]]
module = "mlrx_regs"
text = ["end else if (state == WAIT && link_timeout) begin"]
reason = "A partition's register path leaves reset two core_clk cycles after this block, enters reset two cycles after it and answers every request two cycles after cfg_req, so a link access leaves WAIT on the acknowledgement within four cycles and the 15-cycle timeout never expires."

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops at the floorplan and stitches the chains at placement; the synthesised netlist has plain flops and its scan outputs tied low."
