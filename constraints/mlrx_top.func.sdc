# Top level, functional mode

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach link {0 1 2 3} {
  create_clock -name lclk$link -period 1562.5 [get_ports lclk$link]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks lclk*]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Select core_clk at the root clock mux, as in operation.
set_case_analysis 0 [get_ports test_mode]
# Keep the scan flops and clock gates out of shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mlrx_top.common.sdc]
source /opt/signoff/sdc.tcl

# North ports, against each link's clock
foreach link {0 1 2 3} {
  set outside [at_mean_arrival lclk$link]
  set inputs [get_ports "lnk${link}_evt_valid lnk${link}_evt_data\[*\] lnk${link}_bmp_ready"]
  set outputs [get_ports "lnk${link}_evt_ready lnk${link}_bmp_valid lnk${link}_bmp_data\[*\] lnk${link}_bmp_last"]
  set_input_delay {*}$outside -max 700 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 780 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# South ports: job ports, decoded-data ports and the core-side scan ports
set core [at_mean_arrival core_clk]
set south_inputs [get_ports {job_*_ready dec*_valid dec*_data[*] dec*_tag[*] dec*_last}]
set south_outputs [get_ports {job_*_valid job_*_desc[*] dec*_credit[*]}]
set scan_bits [llength [get_ports {scan_in[*]}]]
for {set bit 0} {$bit < $scan_bits} {incr bit} {
  if {$bit % 8 != 7 || $bit >= 32} {
    set south_inputs [concat $south_inputs [get_ports "scan_in\[$bit\]"]]
    set south_outputs [concat $south_outputs [get_ports "scan_out\[$bit\]"]]
  }
}
set_input_delay {*}$core -max 375 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 375 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Link chains
# Each partition's eighth chain holds its link-side flops, which run on lclk
# in this mode, so its scan ports take the south budget against lclkN. The
# ports carry no data in this mode and shift times them on scan_clk.
foreach link {0 1 2 3} {
  set outside [at_mean_arrival lclk$link]
  set bit [expr {8 * $link + 7}]
  set_input_delay {*}$outside -max 375 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max 375 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# Scan ports
# With scan_en at 0 no scan input reaches a register or an output, which
# sign-off's equivalence check at scan_en 0 proves on the final netlist, and
# the chip reads no scan output in this mode. Their setup is timed in shift
# on scan_clk instead, and their hold stays timed here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# East ports: AXI4-Stream output
set_input_delay {*}$core -max 520 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set axis_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -max 520 $axis_outputs
set_output_delay {*}$core -min 0 $axis_outputs
