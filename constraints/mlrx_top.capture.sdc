# Top level, scan capture mode

# Clocks
# The root clock mux puts scan_clk on the core_clk trunk, which also feeds
# the partitions' core_clk pins.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Select scan_clk at the root clock mux for the test modes.
set_case_analysis 1 [get_ports test_mode]
# Capture through the functional inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mlrx_top.common.sdc]
source /opt/signoff/sdc.tcl

# Ports
# Every synchronous port runs between the tester and a flop, so each side
# gets half the scan_clk cycle.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {
  lnk*_evt_valid lnk*_evt_data[*] lnk*_bmp_ready
  job_*_ready dec*_valid dec*_data[*] dec*_tag[*] dec*_last scan_en scan_in[*]
  m_axis_tready
}]
set outputs [get_ports {
  lnk*_evt_ready lnk*_bmp_valid lnk*_bmp_data[*] lnk*_bmp_last
  job_*_valid job_*_desc[*] dec*_credit[*] scan_out[*]
  m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]
}]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 $outputs
set_output_delay {*}$scan -min 0 $outputs
