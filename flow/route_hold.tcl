# The top's hold repair on the global routes, with margins back-annotated
# from the first detailed route's extraction
#
# On the eleventh build the hold repair on the global routes left -2.0 ps
# at the fast corner, and the extracted routes read -20.6 ps on 193
# endpoints (runs/top_closure.rst). A scratch comparison of those endpoints
# put the loss in the capture clock: it arrived 20.0 ps later on average on
# the extracted routes than on the global routes' estimate, against 2.9 ps
# at the launch, from the long nets of the gated core_clk tree (a level-3
# net of 186 um read 36.6 fF estimated and 46.1 fF extracted, and its leaf
# stage 45.2 ps against 58.4 ps). A hold margin on every endpoint does not
# serve: 8,692 endpoints stood under 20 ps at the fast corner on those
# global routes. The top is therefore routed twice. The first detailed
# route is extracted (STEP=measure), and the endpoints that stand under
# measure_window_ps there get the loss that their slack took from the
# global routes to extraction as a hold margin on their register's clock
# pin in a second hold repair on the same global routes (STEP=repair); the
# second detailed route then routes that database (flow/route_detail_top.tcl).
# The clock tree is the same in both routes, since the repair adds no clock
# cell; the loss on a repaired data path's new nets is not known ahead, and
# target_ps covers it.

source flow/common.tcl
source flow/backend.tcl

set step $::env(STEP)
# Endpoints under this extracted hold slack, in ps, get a margin
set measure_window_ps 15
# Extracted hold slack, in ps, that the margins aim at
set target_ps 5
# Stop if the second hold repair would add more cells than this
set route_hold_cell_limit 1500

read_physical_views
read_corner_views func
if {$step eq "measure"} {
  read_db $build/route_first.odb
  set_backend_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/route_first.spef
  foreach corner $backend_corners {
    read_spef -corner $corner $build/route_first.spef
  }
} else {
  read_db $build/route_global.odb
  set_backend_rc
  set_dont_use $placement_dont_use
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Worst hold path at one endpoint pin and corner: its slack in ps and the
# clock pin of its capturing register, macro or partition (none at a port)
proc endpoint_hold {pin_name corner} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set paths [find_timing_paths -path_delay min -corner $corner -to $pin]
  if {[llength $paths] == 0} {
    error "Route hold: no hold path ends at $pin_name at the $corner corner"
  }
  set path [lindex $paths 0]
  set clock_pin [get_property $path endpoint_clock_pin]
  return [list [get_property $path slack] [expr {$clock_pin eq "" ? "" : [get_full_name $clock_pin]}]]
}

if {$step eq "measure"} {
  set channel [open $build/route_first_hold.tsv w]
  set count 0
  foreach corner $backend_corners {
    set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $measure_window_ps]
    foreach path $paths {
      puts $channel [format "%s\t%s\t%.2f" $corner \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      incr count
    }
    puts [format "Route hold: %d endpoints under %d ps at the %s corner on the extracted first route, worst %.1f ps" \
      [llength $paths] $measure_window_ps $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  close $channel
  puts "Route hold: $count endpoint slacks written"
  puts [format "Route hold: setup WNS on the extracted first route %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  exit
}

# Margins: the loss from the global routes to extraction, less what the
# repair's own margin already gives, for each clock pin the largest over
# its endpoints and corners
set channel [open $build/route_first_hold.tsv]
set measured [split [string trim [read $channel]] \n]
close $channel
if {[llength $measured] == 0} {
  error "Route hold: no measured endpoint in $build/route_first_hold.tsv"
}
set extra {}
set extra_end {}
set ports 0
set losses {}
foreach line $measured {
  lassign [split $line \t] corner endpoint extracted
  lassign [endpoint_hold $endpoint $corner] estimated clock_pin
  set loss [expr {$estimated - $extracted}]
  lappend losses $loss
  set need [expr {$loss + $target_ps - $hold_margin}]
  if {$need <= 0} continue
  if {$clock_pin eq ""} {
    # An output port: its hold is the port's budget, repaired as it stands
    incr ports
    continue
  }
  if {![dict exists $extra $clock_pin] || [dict get $extra $clock_pin] < $need} {
    dict set extra $clock_pin $need
    dict set extra_end $clock_pin [list $endpoint $corner $estimated]
  }
}
set sorted [lsort -real $losses]
puts [format "Route hold: %d measured endpoint slacks; loss from the global routes to extraction: median %.1f ps, largest %.1f ps" \
  [llength $losses] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
puts "Route hold: margins on [dict size $extra] clock pins; $ports output ports left to the repair's own margin"

# A clock pin's hold uncertainty takes the place of its clock's (10 ps in
# every mode's constraints), so each pin gets that and its margin. The
# first pin is checked: at the clock's own figure its slack must not move.
set base_uncertainty 10
if {[dict size $extra]} {
  set first_pin [lindex [dict keys $extra] 0]
  lassign [dict get $extra_end $first_pin] first_end first_corner before
  set_clock_uncertainty -hold $base_uncertainty [get_pins $first_pin]
  set after [lindex [endpoint_hold $first_end $first_corner] 0]
  if {abs($after - $before) > 0.01} {
    error "Route hold: the clock uncertainty at $first_pin is not $base_uncertainty ps (slack $before ps became $after ps)"
  }
}
dict for {clock_pin need} $extra {
  set_clock_uncertainty -hold [expr {$base_uncertainty + $need}] [get_pins $clock_pin]
}
puts [format "Route hold: hold WNS with the margins, slow %.1f ps, fast %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# The repair, as the global routing stage's second pass repairs hold
set cells_before [llength [[ord::get_db_block] getInsts]]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_hold_setup_margin \
  -max_buffer_percent 20 -verbose
set_dont_use $delay_cells
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "Route hold: the repair added $added cells"
if {$added > $route_hold_cell_limit} {
  error "Route hold: $added cells added, over the limit of $route_hold_cell_limit"
}

# Legalize and reroute, then one slew and capacitance repair on the new
# nets, as the global routing stage ends. The top's wrapper of the
# incremental route (flow/backend_top.tcl) is kept from running its passes
# again.
set ::route_repairs_done 1
set reroute_args [expr {$allow_congestion ? "-allow_congestion" : ""}]
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_hold_congestion.rpt {*}$reroute_args
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$reroute_args
check_placement -verbose
estimate_parasitics -global_routing
report_stage route_hold
write_db $build/route_global_hold.odb
