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
text = ["default: link_next = LINK_CLEAR;"]
reason = "Every arm of the link side's state decoder assigns a named state, so an unused code (5 to 7) can only be a power-up value of the state flops before the core side's link reset reaches them. No input leads to one."

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops at the floorplan and stitches the chains at placement; the synthesised netlist has plain flops and its scan outputs tied low."

# Netlist structure
[[allow]]
what = "constant_output"
names = ["jd_slot[5]"]
reason = "The job descriptor's slot field has six bits for up to 48 job slots; with JOBS = 20 its top bit is always 0."

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "The register port carries the top's 32-bit write word, and the partition's registers take only its six low bits."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_side_rst_n", "u_reset.request", "u_reset.acknowledge", "u_reset.hold", "u_reset.link_reset_n", "u_reset.link_reset_at_link_n"]
reason = "Levels of the reset handshake between the core and link sides, each taken into the other side through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_block_ack.u_bitmap_fifo.rd_gray", "u_block_ack.u_bitmap_fifo.rd_binary[4]", "u_block_ack.u_bitmap_fifo.u_wr_gray_sync.d", "u_ingress.u_event_fifo.rd_gray", "u_ingress.u_event_fifo.rd_binary[3]", "u_ingress.u_event_fifo.u_wr_gray_sync.d"]
reason = "Gray-coded FIFO pointers. The top bit of a Gray count equals that of its binary count, and synthesis keeps one register for both, so it appears as rd_binary."

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
to = ["u_reset.u_link_rst_sync.stage1"]
reason = "The link reset input is asynchronous and enters its own synchronizer on the link clock"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_event_fifo.entry"]
to = ["u_job_seq.event_kind", "u_job_seq.held_event"]
reason = "Event FIFO words, written on lclk and read on core_clk once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_block_ack.u_bitmap_fifo.entry"]
to = ["lnk_bmp_data", "lnk_bmp_last"]
reason = "Bitmap FIFO words, written on core_clk and read on lclk once the synchronized write pointer shows them"
