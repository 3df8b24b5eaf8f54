# Constraint check and slack of one mode

source flow/common.tcl

set mode $::env(MODE)
read_physical_views
read_timing_views slow [expr {$mode eq "func" ? "func" : "test"}]
read_db $::env(DATABASE)

read_constraints $mode

# OpenSTA stops the clock at an ICG whose SE is held at 1, which leaves every
# gated register unclocked in shift. Free the scan enable again after reading
# the constraints. The functional paths that this adds are timed at the same
# scan_clk period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
check_constraints $mode

# Report each clock's slack at the slow corner on the placed wires
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_clock_slack $::env(REPORT)
