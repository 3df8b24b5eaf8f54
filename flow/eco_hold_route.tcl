# Hold repair on the routed top by buffer insertion and incremental routing
#
# Runs on the top alone, after the ECO's apply step (flow/eco.tcl), and
# replaces $build/eco.odb with the repaired database. Threshold-voltage
# swaps alone could not mend the routed probe of the fifth build: its hold
# paths (-32.3 ps on a scan hop, -4 to -12 ps on the job queues' and the
# decoded-data buffers' inputs) ran through hold buffers that were already
# of the slowest flavour (runs/top_closure.rst).
#
# The database is timed on the parasitics that the decision step extracted
# ($build/eco.spef; a swap changes no wire), in the functional mode with
# scan_en left free, so that the shift paths are repaired too, as on global
# routes. The resizer then inserts delay cells on the hold paths with setup
# room. Only the new cells are legalized, the existing ones locked in place;
# every net that gained or lost a pin loses its wires, and those nets alone
# are routed again, globally and in detail. Extraction is not run in this
# session, because it rewrites the wires that it reads (flow/eco.tcl).

source flow/common.tcl
source flow/backend.tcl

read_physical_views
read_corner_views func
read_db $build/eco.odb
set_backend_rc
set_dont_use $placement_dont_use

# Repair hold to this margin, in ps, keeping this much setup slack
set eco_hold_margin 5
set eco_setup_margin 0
# Stop if the repair would add more buffers than this
set eco_hold_buffer_limit 400

foreach corner $backend_corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO route: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# The detailed router reroutes the whole top from its guides even when few
# nets changed (31,853 violations after its first pass on the fifth build's
# probe, as many as from global routes), which costs as long as the first
# detailed route. With hold met at both corners there is nothing to repair,
# and the database is passed on unchanged.
if {$hold_before >= 0} {
  puts "ECO route: hold is met, no repair and no route; the database is passed on unchanged"
  write_db $build/eco_route.odb
  exit
}

# The cells and their nets as routed
set block [ord::get_db_block]
set before_insts {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before_insts [$inst getName] [list [$inst getLocation] $pins]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}

# Repair with the kit's hold cells freed, as on global routes
# (flow/backend.tcl), with the global routes opened for incremental change
global_route -start_incremental
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent 2 -verbose
set_dont_use $delay_cells
puts [format "ECO route: after the repair, setup WNS %.1f ps, hold WNS %.1f ps (new nets unrouted)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# List what the repair changed: new cells, resized cells and nets whose
# pins changed
set added {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
      }
    }
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set old_pins [lindex [dict get $before_insts $name] 1]
  if {$pins ne $old_pins} {
    foreach {term net} [concat $pins $old_pins] {
      if {$net ne ""} {
        dict set changed_nets $net 1
      }
    }
  }
}
if {[llength $added] > $eco_hold_buffer_limit} {
  error "ECO route: the repair added [llength $added] cells, over the limit of $eco_hold_buffer_limit"
}
puts "ECO route: [llength $added] cells added"

# Legalize the new cells only: every other cell is locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]
      && [lindex [dict get $before_insts $name] 0] ne [$inst getLocation]} {
    error "ECO route: $name moved in legalization"
  }
}

# Take the wires off every changed net, and route those nets again. The
# detailed router can stop on a pin that has lost its access point beside a
# new cell (DRT-1231), on a net that the repair did not touch; such nets lose
# their wires too and the route is run again, up to three times.
proc clear_wires {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
set destroyed [clear_wires [dict keys $changed_nets]]
puts "ECO route: [dict size $changed_nets] nets changed, $destroyed routed nets cleared"
global_route -end_incremental -congestion_report_file $build/eco_route_congestion.rpt
global_connect
set attempt 0
while 1 {
  incr attempt
  set failed [catch {tee -variable drt_messages [list detailed_route \
    -output_drc $build/eco_route_drc.rpt -droute_end_iter $detail_iterations -verbose 1]} drt_error]
  if {!$failed} break
  set lost {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $drt_messages] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO route: the detailed route stopped on $pin, which has no net ($drt_error)"
    }
    dict set lost [[$iterm getNet] getName] 1
  }
  if {$attempt >= 3 || [dict size $lost] == 0} {
    error "ECO route: the detailed route stopped: $drt_error"
  }
  puts "ECO route: pins without access on [dict size $lost] nets ([join [dict keys $lost]]); their wires are cleared and the route is run again"
  global_route -start_incremental
  clear_wires [dict keys $lost]
  global_route -end_incremental
}
set drc_count [llength [regexp -all -inline -line {^\s*violation type:} \
  [exec cat $build/eco_route_drc.rpt]]]
puts "ECO route: $drc_count routing violations after the incremental route"

set_case_analysis 0 [get_ports scan_en]
check_supplies
write_db $build/eco_route.odb
