# Top level, loads, drivers and derates

set_load 5 [all_outputs]

# Leave the drivers out of a timing view, because write_timing_model would
# count the driver into every arc of the block.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# The kit's cells carry a 320 ps slew limit in their Liberty views, the
# partitions' and the SRAMs' views none. On the sixth build's routes about a
# hundred partition and SRAM input pins were over 320 ps, which neither
# repair nor sign-off's electrical check saw (runs/top_closure.rst). The
# same limit on the whole design brings those pins under it too.
set_max_transition 320 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which serves every corner, so
# they take twice the derate of the other cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Partition slot bit
# With JOBS at 20 the partitions drive jd_slot[5] constant 0, and their
# timing views have no arc for it. Hold it at 0 here, as it is in the
# netlist, so that the dispatch registers it feeds are not left untimed.
# Remove this when JOBS exceeds 32.
set_case_analysis 0 [get_pins {u_link*/jd_slot[5]}]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# The port is a four-phase handshake with no clock. The request meets a
# synchronizer, and the address and data are sampled only after it, so bound
# each input's wire to one core_clk cycle and leave out its hold check. The
# acknowledge and read data leave from core_clk flops to an asynchronous
# reader, and the read data must settle within the cycle that raises the
# acknowledge.
set_max_delay 941 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs
set_max_delay 941 -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# Resets
set resets [get_ports {core_rst_n lnk0_rst_n lnk1_rst_n lnk2_rst_n lnk3_rst_n}]

# Both resets are asynchronous at the pins and meet only reset
# synchronizers, so bound each wire to one core_clk cycle and leave out hold.
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
