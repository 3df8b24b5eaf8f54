# Partition views for the top

source flow/common.tcl

# Load one corner only: with several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_physical_views
read_timing_views $corner

# The views come from the placed database, or from the global-route or
# routed one into a folder of the stage's name
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
set folder [expr {$stage eq "place" ? $build : "$build/$stage"}]
read_db $build/$stage.odb

# Read the constraints without the port drivers, which the model would
# count into every arc. The test view comes from the capture mode, in which
# both trees start at the core_clk pin and the scan inputs are timed too.
# After the tree the clocks propagate through it. The parasitics come from
# the global routes or, on the routed database, from extraction.
set view $::env(VIEW)
set ::timing_view 1
source $platform_dir/setRC.tcl
if {$stage eq "place"} {
  read_constraints [expr {$view eq "func" ? "func" : "capture"}]
  estimate_parasitics -placement
} elseif {$stage eq "route_global"} {
  source flow/backend.tcl
  set_backend_rc
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_constraints [expr {$view eq "func" ? "func" : "capture"}]
  set_propagated_clock [all_clocks]
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set ::clock_tree_built 1
  read_constraints [expr {$view eq "func" ? "func" : "capture"}]
  set_propagated_clock [all_clocks]
}

# Write the timing model and, once, the abstract
set name ${design}_[expr {$view eq "func" ? "" : "test_"}]$corner
write_timing_model -library_name $name -cell_name $design $folder/$name.lib
if {$corner eq "slow" && $view eq "func"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
