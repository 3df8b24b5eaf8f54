# Link partition, functional mode

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name lclk -period 1562.5 [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks lclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lclk}]

# Mode
# Select lclk at the link clock mux, as in operation.
set_case_analysis 0 [get_ports test_mode]
# Keep the scan flops and clock gates out of shift.
set_case_analysis 0 [get_ports scan_en]

# Stop core_clk at the link clock mux. Case analysis already blocks it
# there, but check_setup ignores constants and would report the link
# registers with two clocks.
set_disable_timing -from B1 -to Y [get_cells -filter {ref_name == AO22x2_ASAP7_75t_R} *.u_mux]

source [file join [file dirname [info script]] mlrx_link.common.sdc]
source /opt/signoff/sdc.tcl

# North ports
# The top's 700 ps and 780 ps budgets at its own pins, plus 50 ps for the
# top's port buffer and the wire down to the partition.
set link [at_mean_arrival lclk]
set north_inputs [get_ports {lnk_evt_valid lnk_evt_data[*] lnk_bmp_ready}]
set north_outputs [get_ports {lnk_evt_ready lnk_bmp_valid lnk_bmp_data[*] lnk_bmp_last}]
set_input_delay {*}$link -max 750 $north_inputs
set_input_delay {*}$link -min 0 $north_inputs
set_output_delay {*}$link -max 830 $north_outputs
set_output_delay {*}$link -min 0 $north_outputs

# South ports
# Every south port runs flop to flop across the boundary, with a flop, a
# wire and at most a buffer on each side, so each side gets half the cycle.
set core [at_mean_arrival core_clk]
set south_inputs [get_ports {
  core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  dw_valid dw_data[*] dw_tag[*] dw_last dw_stored dw_addr[*]
  pd_ready jd_ready
  cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_tid[*] cfg_ws[*] cfg_rel[*]
  time_base[*]
}]
set south_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  dw_ready
  pd_valid pd_addr[*] pd_lane[*] pd_length[*] pd_sn[*] pd_tid[*] pd_verdict[*]
  jd_valid jd_slot[*] jd_deadline[*] jd_param[*]
  st_active st_ack st_rdata[*] st_safe_page[*] st_safe_valid
}]
set_input_delay {*}$core -max 470 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 470 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Link-side scan ports
# The eighth chain holds the link-side flops, which lclk clocks in this
# mode, so its two ports take the south budget against lclk. Against
# core_clk they were crossings, bounded by one core_clk cycle less the
# reference register's latency. The ports carry no data in this mode, and
# the shift mode times them on scan_clk.
set_input_delay {*}$link -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$link -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$link -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[7]}]

# Link reset
# The link reset comes straight from the top's pin, asynchronous, and meets
# only reset synchronizers, so bound its wire to one core_clk cycle and leave
# out its hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports lnk_rst_n]
set_false_path -hold -from [get_ports lnk_rst_n]

# Crossings between the link and core sides
# Every path between the two clocks is a crossing: the Gray pointers of the
# event and bitmap FIFOs through mlrx_sync, the FIFO words that those
# pointers qualify, and the reset request and acknowledgement. Bound each to
# one core_clk cycle without clock latency, so that the pointer bits arrive
# within a cycle of each other, and leave out hold, which a synchronizer
# does not need.
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lclk]
