# Global placement and scan stitching

source flow/common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views slow
read_db $build/floorplan.odb
read_constraints func
source $platform_dir/setRC.tcl

# Leave the scan enable free while placing, because repair never buffers a
# net that case analysis holds constant. The checks hold it again.
unset_case_analysis [get_ports scan_en]
set_dont_use $placement_dont_use
set_routing_layers -signal $routing_layers

# Place timing-driven
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $place_density

# Stitch the chains along the placed flops
stitch_scan_chains

# Check and save
global_connect
set_case_analysis 0 [get_ports scan_en]
check_constraints func
check_supplies 0
check_macros
write_db $build/global_place.odb
estimate_parasitics -placement
report_clock_slack $build/global_place.slack.rpt
