# Global and detailed routing

source flow/common.tcl
source flow/backend.tcl

# Global routing and its repair come first. A second session routes the
# saved global routes in detail.
set step $::env(STEP)

read_physical_views
read_corner_views func
read_db $build/[expr {$step eq "global" ? "cts" : "route_global"}].odb
set_backend_rc
set_dont_use $placement_dont_use
estimate_parasitics [expr {$step eq "global" ? "-placement" : "-global_routing"}]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

if {$step eq "global"} {
  # Set the layer adjustments
  dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access

  # Route globally. A level's settings may cap the congestion passes and
  # let the route end with overflow, which the detailed route then shows.
  foreach {name value} {congestion_iterations 50 allow_congestion 0} {
    if {![info exists $name]} {
      set $name $value
    }
  }
  global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build/route_congestion.rpt -verbose \
    {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
  estimate_parasitics -global_routing
  report_stage route_global

  # Repair on the global routes, then legalize and reroute what moved
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_hold $hold_margin
  global_route -start_incremental
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt \
    {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage route_repair
  write_db $build/route_global.odb
  exit
}

# Check antennas. The kit's LEFs carry no antenna rules and no diode cell,
# so there is nothing to repair, only a count to record.
check_antennas -report_file $build/route_antennas_global.rpt

# Route in detail, on the layers set for global routing
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $detail_iterations -verbose 1
set antennas [check_antennas -report_file $build/route_antennas.rpt]

# Check and save
global_connect
set_case_analysis 0 [get_ports scan_en]
check_supplies
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} \
  [exec cat $build/route_drc.rpt]]]
set channel [open $build/route_drc.count w]
puts $channel "drc $drc_count"
puts $channel "antennas $antennas"
close $channel
puts "Routing: $drc_count violations, $antennas antenna violations"
write_db $build/route.odb
