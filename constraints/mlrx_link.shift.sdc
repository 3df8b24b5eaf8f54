# Link partition, scan shift mode

# Clocks
# The top's clock mux puts scan_clk on the core_clk port, and the link
# clock mux takes that port in place of lclk.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Select the core_clk port at the link clock mux for the test modes.
set_case_analysis 1 [get_ports test_mode]
# Shift every chain through the scan inputs.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mlrx_link.common.sdc]
source /opt/signoff/sdc.tcl

# Ports
# Every port runs flop to flop to the top or the tester, so each side gets
# half the scan_clk cycle.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {
  lnk_evt_valid lnk_evt_data[*] lnk_bmp_ready
  core_rst_n scan_en scan_in[*]
  dw_valid dw_data[*] dw_tag[*] dw_last dw_stored dw_addr[*]
  pd_ready jd_ready
  cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_tid[*] cfg_ws[*] cfg_rel[*]
  time_base[*]
}]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Link reset
# The link reset comes straight from the top's pin, asynchronous, and meets
# only reset synchronizers, so bound its wire to one core_clk cycle and leave
# out its hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports lnk_rst_n]
set_false_path -hold -from [get_ports lnk_rst_n]
