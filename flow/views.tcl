# Partition views for the top

source flow/common.tcl

# Load one corner only: with several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_physical_views
read_timing_views $corner
read_db $build/place.odb

# Read the constraints without the port drivers, which the model would
# count into every arc. The test view comes from the capture mode, in which
# both trees start at the core_clk pin and the scan inputs are timed too.
set view $::env(VIEW)
set ::timing_view 1
read_constraints [expr {$view eq "func" ? "func" : "capture"}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the timing model and, once, the abstract
set name ${design}_[expr {$view eq "func" ? "" : "test_"}]$corner
write_timing_model -library_name $name -cell_name $design $build/$name.lib
if {$corner eq "slow" && $view eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
