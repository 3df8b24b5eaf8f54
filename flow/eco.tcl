# Setup repair on the routed database

source flow/common.tcl
source flow/backend.tcl

# The repair is decided in one session and applied in a second one to the
# routed database as it was read, because extraction rewrites the wires that
# it reads: a GDS streamed after it lacked seven M2 wires of the database.
set step $::env(STEP)
read_physical_views
read_corner_views func
read_db $build/route.odb
if {$step eq "apply"} {
  set channel [open $build/eco_swaps.list]
  set swaps [read $channel]
  close $channel
  set block [ord::get_db_block]
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "ECO: cannot swap $name to $master"
    }
    if {[[$inst getMaster] getWidth] != [$new getWidth]} {
      error "ECO: $name and $master differ in outline"
    }
    $inst swapMaster $new
  }
  puts "ECO: [expr {[llength $swaps] / 2}] swaps applied"
  write_db $build/eco.odb
  exit
}
set_backend_rc

# Repair up to this setup margin, in ps, in at most this many swaps
set eco_setup_margin 5
set eco_rounds 200

# Time the routed wires as sign-off does. Extraction annotates one corner
# only, so its SPEF is read back into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $backend_corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ECO: setup WNS before %.1f ps" $before]

# Swap threshold voltages only. The flavours of a cell share its outline
# and pins, so the routing stays as it is and no cell moves. Each round
# swaps the slowest cell of the worst path that is not yet SLVT; the
# resizer's own swap crashed on the routed database without global routes.
source flow/eco_common.tcl
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set rounds 0
while {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin && $rounds < $eco_rounds} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set slowest [slowest_swappable_cell $path]
  if {$slowest eq ""} {
    puts "ECO: no cell left to swap on the worst path"
    break
  }
  $slowest swapMaster [fastest_flavour [$slowest getMaster]]
  incr rounds
}

# Check that every change kept the cell's outline, and list the swaps
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "ECO: $name was added"
  }
  set old [[ord::get_db] findMaster [dict get $masters $name]]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "ECO: $name went from [$old getName] to [$new getName], another outline"
  }
  puts "ECO: $name [$old getName] -> [$new getName]"
  lappend swaps $name [$new getName]
}
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" [expr {[llength $swaps] / 2}] $after $hold]
set channel [open $build/eco_swaps.list w]
foreach {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel
