include = "signoff/mlrx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mlrx_top/synth.v"
odb = "build/mlrx_top/final.odb"
gds = "build/mlrx_top/final.gds"

# Corners. A hardened block has one Liberty view for each corner, and the
# partition's functional view cannot serve the test modes, where its link
# tree runs from core_clk and lclk is unused. The test modes are therefore
# timed at corners of their own, SS_test, TT_test and FF_test, with the
# kit's SS, TT and FF libraries of the three flavours that the flow uses
# (LVT, RVT, SLVT) and the partition's test view; the functional mode is
# timed at SS, TT and FF with its functional view.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "SS_test"
role = "slow"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "TT_test"
role = "typical"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz"]

[[corner]]
name = "FF_test"
role = "fast"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz"]

[[mode]]
name = "func"
corners = ["SS", "TT", "FF"]
sdc = ["constraints/mlrx_top.func.sdc"]

[[mode]]
name = "shift"
corners = ["SS_test", "TT_test", "FF_test"]
sdc = ["constraints/mlrx_top.shift.sdc"]

[[mode]]
name = "capture"
corners = ["SS_test", "TT_test", "FF_test"]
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
# Functional view in the functional mode, test view in the test modes
lib = { SS = "build/mlrx_link/final/mlrx_link_slow.lib", TT = "build/mlrx_link/final/mlrx_link_typical.lib", FF = "build/mlrx_link/final/mlrx_link_fast.lib", SS_test = "build/mlrx_link/final/mlrx_link_test_slow.lib", TT_test = "build/mlrx_link/final/mlrx_link_test_typical.lib", FF_test = "build/mlrx_link/final/mlrx_link_test_fast.lib" }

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
text = ["default: link_next = LINK_CLEAR;"]
reason = "Every arm of the link side's state decoder assigns a named state, so an unused code (5 to 7) can only be a power-up value of the state flops before the core side's link reset reaches them. No input leads to one."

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

# Netlist structure
[[allow]]
what = "constant_output"
names = ["job_fft_desc[16]", "job_fft_desc[17]", "job_fft_desc[18]", "job_fft_desc[19]", "job_fft_desc[20]", "job_fft_desc[21]", "job_fft_desc[22]", "job_fft_desc[23]", "job_fft_desc[24]", "job_fft_desc[25]", "job_fft_desc[26]", "job_fft_desc[27]", "job_fft_desc[28]", "job_fft_desc[29]", "job_fft_desc[30]", "job_fft_desc[31]", "job_fft_desc[32]", "job_fft_desc[33]", "job_fft_desc[34]", "job_fft_desc[35]", "job_fft_desc[36]", "job_fft_desc[37]", "job_fft_desc[38]", "job_fft_desc[39]", "job_eq_desc[16]", "job_eq_desc[17]", "job_eq_desc[18]", "job_eq_desc[19]", "job_eq_desc[20]", "job_eq_desc[21]", "job_eq_desc[22]", "job_eq_desc[23]", "job_eq_desc[24]", "job_eq_desc[25]", "job_eq_desc[26]", "job_eq_desc[27]", "job_eq_desc[28]", "job_eq_desc[29]", "job_eq_desc[30]", "job_eq_desc[31]", "job_eq_desc[32]", "job_eq_desc[33]", "job_eq_desc[34]", "job_eq_desc[35]", "job_eq_desc[36]", "job_eq_desc[37]", "job_eq_desc[39]", "job_ldpc_desc[16]", "job_ldpc_desc[17]", "job_ldpc_desc[18]", "job_ldpc_desc[19]", "job_ldpc_desc[20]", "job_ldpc_desc[21]", "job_ldpc_desc[22]", "job_ldpc_desc[23]", "job_ldpc_desc[24]", "job_ldpc_desc[25]", "job_ldpc_desc[26]", "job_ldpc_desc[27]", "job_ldpc_desc[28]", "job_ldpc_desc[29]", "job_ldpc_desc[30]", "job_ldpc_desc[31]", "job_ldpc_desc[32]", "job_ldpc_desc[33]", "job_ldpc_desc[34]", "job_ldpc_desc[35]", "job_ldpc_desc[36]", "job_ldpc_desc[37]", "job_ldpc_desc[38]"]
reason = "Bits 37 to 16 of every job descriptor are reserved and 0, and bits 39 and 38 hold the port's fixed type (FFT 0, EQ 1, LDPC 2), so their zero bits are constant."

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1"]
reason = "The core reset input is asynchronous and enters its own synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regs.u_req_sync.stage1"]
reason = "The register port's request is asynchronous to core_clk and is taken through two flops"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_wdata", "reg_addr"]
reason = "Held while reg_req is high and captured once the synchronized request shows it"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_link*.scan_in"]
reason = "With scan_en held at 0 in this mode a scan input selects no register's data: a partition's scan inputs reach only its scan flops' SI, which scan_en at 0 leaves unselected. The functional constraints cut the scan ports' setup for that reason and time it in shift on scan_clk; their hold stays timed"

[[crossing]]
scheme = "other"
from = ["lnk*_rst_n"]
to = ["u_link*.lnk_rst_n"]
reason = "Each link reset input goes straight to its partition, which synchronizes it on its lclk; the partition's own sign-off checks that synchronizer"
