# Setup, hold and electrical repair on the routed top, with an incremental
# route of what it changes
#
# Runs on the top alone, after the ECO's apply step (flow/eco.tcl), and
# replaces $build/eco.odb with the repaired database. Four repairs, in this
# order, each for a class of miss that threshold-voltage swaps cannot mend:
#
# - ports: an input port's loads beside its own buffer are moved behind it
#   (scan_in[38] met a scan flop directly on the routed probe
#   top_probe_margin10);
# - setup: cells on the worst paths are upsized where the larger size fits
#   in place (the probe kept -29.4 ps after the swaps, with no faster
#   flavour left on its worst paths);
# - slew and capacitance: buffers on the nets over the limits, now off
#   (eco_electrical_repair). The probe had 159 data pins over the 320 ps
#   slew limit at the slow corner: each south decoded-data port's buffer
#   stands at its pin at the south edge and drives eight registers of
#   u_dec_in about 86 um north, across the SRAM row (441 ps at the
#   registers against 254 ps at the buffer), and only a buffer on the way
#   mends that; but in the full band the repair's buffers were legalized
#   far from their nets;
# - hold: delay cells on the hold paths with setup room. On the routed
#   probe of the fifth build, hold paths (-32.3 ps on a scan hop, -4 to
#   -12 ps on the job queues' and the decoded-data buffers' inputs) ran
#   through hold buffers that were already of the slowest flavour.
#
# The database is timed on the parasitics that the decision step extracted
# ($build/eco.spef; a swap changes no wire), in the functional mode with
# scan_en left free, so that the shift paths are repaired too, as on global
# routes; nets that a repair changes are estimated on their incremental
# global routes. Only the new cells are legalized, the existing ones locked
# in place; every net that gained or lost a pin, or that meets a resized
# cell, loses its wires, and those nets are routed again, globally and in
# detail. Extraction is not run in this session, because it rewrites the
# wires that it reads (flow/eco.tcl). The records are in
# runs/top_closure.rst.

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
# The specification's slew limit on every pin, in ps, which the kit's
# Liberty also gives its own cells but not the partition's or the SRAMs'
# pins; and the margin under it and under the capacitance limits to which
# the electrical repair works, in percent
set slew_limit 320
set eco_slew_margin 10
# The electrical repair is off: on the routed probe top_probe_eco its new
# buffers were legalized up to 57 um from their nets' pins, in the full
# band, and after the reroute setup fell from -29.4 to -99.0 ps with 192
# pins over the slew limit (runs/top_closure.rst)
set eco_electrical_repair 0
# Upsize cells on the setup paths up to this slack, in ps, in at most this
# many rounds
set eco_size_margin 5
set eco_size_rounds 300
# Stop if the repairs would add more cells than this
set eco_hold_buffer_limit 400

foreach corner $backend_corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_max_transition $slew_limit [current_design]

# Pins over the slew and capacitance limits. The design has no fanout
# limit, and the tool's fanout count stops with a segmentation fault on it.
proc electrical_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Input ports with loads beside their own buffer: unbuffered_port_loads
# and move_behind_port_buffers (flow/backend_top.tcl)

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [electrical_violations] slew_before cap_before
set unbuffered [unbuffered_port_loads]
puts [format "ECO route: before, setup WNS %.1f ps, hold WNS %.1f ps, %d pins over slew, %d over capacitance, %d input ports with loads beside their buffer" \
  $setup_before $hold_before $slew_before $cap_before [llength $unbuffered]]

# The detailed router reroutes the whole top from its guides even when few
# nets changed (31,853 violations after its first pass on the fifth build's
# probe, as many as from global routes), which costs as long as the first
# detailed route. With setup and hold met at both corners, no pin over a
# limit and every input port behind its buffer there is nothing to repair,
# and the database is passed on unchanged.
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0
    && [llength $unbuffered] == 0} {
  puts "ECO route: setup, hold, the electrical limits and the port buffers are met, no repair and no route; the database is passed on unchanged"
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
  dict set before_insts [$inst getName] [list [$inst getLocation] $pins [[$inst getMaster] getName]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}

# Free sites in the rows. A cell may only grow into the free sites on its
# right, keeping the placement padding to the next cell, since only new
# cells are legalized.
proc eco_read_rows {} {
  global cell_padding eco_rows eco_row_end eco_blocks eco_gap_min
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set eco_gap_min [expr {2 * $cell_padding * $site_width}]
  set eco_row_end {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set eco_row_end [$box yMin] [$box xMax]
  }
  set eco_rows {}
  set eco_blocks {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend eco_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict set eco_rows [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
  }
}

# Whether the cell, at its place, fits in the given width
proc eco_fits {inst width} {
  global eco_rows eco_row_end eco_blocks eco_gap_min
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {![dict exists $eco_row_end $y0] || $x1 > [dict get $eco_row_end $y0]} {
    return 0
  }
  set name [$inst getName]
  dict for {other extent} [dict get $eco_rows $y0] {
    lassign $extent xlo xhi
    if {$other ne $name && $xhi + $eco_gap_min > $x0 && $xlo - $eco_gap_min < $x1} {
      return 0
    }
  }
  foreach b $eco_blocks {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

proc eco_note_extent {inst} {
  global eco_rows
  set box [$inst getBBox]
  dict set eco_rows [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
}

# Larger sizes of a cell's function and flavour with the same pins, the
# narrowest first. Hold cells are left alone.
proc eco_read_families {} {
  global placement_dont_use eco_families
  set eco_families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} continue
      set usable 1
      foreach pattern $placement_dont_use {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {!$usable} continue
      set terms [lsort [lmap term [$master getMTerms] {$term getName}]]
      dict lappend eco_families "$base $vt $terms" $master
    }
  }
}

proc eco_larger {inst} {
  global eco_families
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match HB* $name]
      || ![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
    return {}
  }
  set terms [lsort [lmap term [$master getMTerms] {$term getName}]]
  set key "$base $vt $terms"
  if {![dict exists $eco_families $key]} {
    return {}
  }
  set list {}
  foreach candidate [dict get $eco_families $key] {
    if {[$candidate getWidth] > [$master getWidth]} {
      lappend list [list [$candidate getWidth] $candidate]
    }
  }
  return [lmap item [lsort -integer -index 0 $list] {lindex $item 1}]
}

# Setup repair by upsizing in place. The decision step's threshold-voltage
# swaps leave the worst paths with no faster flavour on them (the routed
# probe top_probe_margin10 kept -29.4 ps at the slow corner, on u_rob.u_pages'
# release registers and on dw_data, where INVx1 and AO21x1 cells drive
# 17 to 20 fF of routed wire at up to 265 ps of slew). Each round takes the
# worst path that still has a candidate, and gives the cell with the longest
# stage delay on it the larger size of its function and flavour that fits
# in place; the size is kept if the path's endpoint gains and the worst
# slack does not fall. A resized cell stays where it is, and its nets are
# routed again with the others.
proc upsize_setup {margin rounds} {
  set tried {}
  set exhausted {}
  set resized {}
  for {set round 0} {$round < $rounds} {incr round} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$wns >= $margin} break
    # The worst path whose endpoint still has a candidate
    set chosen ""
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $exhausted $endpoint]} continue
      set best ""
      set best_delay -1.0
      set previous_arrival 0.0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"
            && ![catch {[sta::sta_to_db_pin $pin] getInst} inst] && $inst ne "NULL"
            && ![dict exists $tried [$inst getName]]
            && $arrival - $previous_arrival > $best_delay} {
          set sizes {}
          foreach candidate [eco_larger $inst] {
            if {[eco_fits $inst [$candidate getWidth]]} {
              lappend sizes $candidate
            }
          }
          if {$sizes ne ""} {
            set best [list $inst $sizes]
            set best_delay [expr {$arrival - $previous_arrival}]
          }
        }
        set previous_arrival $arrival
      }
      if {$best eq ""} {
        dict set exhausted $endpoint 1
        continue
      }
      set chosen [list $endpoint {*}$best]
      break
    }
    if {$chosen eq ""} {
      puts "ECO route: no path below [format %.1f $margin] ps has a cell left to upsize"
      break
    }
    lassign $chosen endpoint inst sizes
    dict set tried [$inst getName] 1
    set original [$inst getMaster]
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} {
      set endpoint_pin [get_ports $endpoint]
    }
    set slack_before [get_property $endpoint_pin slack_max]
    set best_master ""
    set best_slack $slack_before
    foreach candidate $sizes {
      $inst swapMaster $candidate
      set slack [get_property $endpoint_pin slack_max]
      set new_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$slack > $best_slack + 0.5 && $new_wns >= $wns - 0.1} {
        set best_slack $slack
        set best_master $candidate
      }
    }
    if {$best_master eq ""} {
      $inst swapMaster $original
      continue
    }
    $inst swapMaster $best_master
    eco_note_extent $inst
    dict set resized [$inst getName] [$best_master getName]
    puts [format "ECO route: %s %s -> %s, %s slack %.1f -> %.1f ps" [$inst getName] \
      [$original getName] [$best_master getName] $endpoint $slack_before $best_slack]
  }
  return $resized
}

proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}
# Keep each resize of a repair that fits in place, and undo the others
proc eco_settle_resizes {masters_before resized_name} {
  upvar $resized_name resized
  set kept 0
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    set old [dict get $masters_before $name]
    set new [$inst getMaster]
    if {[$old getName] eq [$new getName]} continue
    if {[$new getWidth] <= [$old getWidth] || [eco_fits $inst [$new getWidth]]} {
      eco_note_extent $inst
      dict set resized $name [$new getName]
      incr kept
    } else {
      $inst swapMaster $old
      incr restored
    }
  }
  return [list $kept $restored]
}

# Open the global routes for incremental change, put the ports' loads
# behind their buffers, and upsize
global_route -start_incremental
move_behind_port_buffers $unbuffered
eco_read_rows
eco_read_families
set resized [upsize_setup $eco_size_margin $eco_size_rounds]
puts [format "ECO route: %d cells upsized, setup WNS %.1f ps, hold WNS %.1f ps" [dict size $resized] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair slew and capacitance (when it is on), then hold with the kit's
# hold cells freed, as on global routes (flow/backend.tcl).
#
# The electrical repair buffers nets and may resize their drivers. The
# kit's Liberty gives no footprints (the resizer's footprint rule lets a
# BUFx2 become a BUFx12f), and a cell kept from resizing stops any buffer
# before its input pins (RSZ-3006 on the routed probe), so the repair runs
# free; a cell that it resized keeps its new size where that fits in place,
# and gets its old size back otherwise, keeping the buffers on its net.
if {$eco_electrical_repair} {
  set masters [eco_masters]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
  lassign [eco_settle_resizes $masters resized] kept restored
  lassign [electrical_violations] slew_repaired cap_repaired
  puts [format "ECO route: after the electrical repair, %d resized cells kept and %d given their old size back; %d pins over slew, %d over capacitance (new nets unrouted)" \
    $kept $restored $slew_repaired $cap_repaired]
  if {$slew_repaired + $cap_repaired > 0 && $slew_repaired + $cap_repaired <= 200} {
    report_check_types -max_slew -max_capacitance -violators
  }
} else {
  puts "ECO route: the electrical repair is off; $slew_before pins over slew and $cap_before over capacitance stay"
}
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
set masters [eco_masters]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent 2 -verbose
set_dont_use $delay_cells
lassign [eco_settle_resizes $masters resized] kept restored
if {$kept + $restored > 0} {
  puts "ECO route: the hold repair resized $kept cells in place and $restored that were given their old size back"
}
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
  if {[[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 2]} {
    if {![dict exists $resized $name] || [dict get $resized $name] ne [[$inst getMaster] getName]} {
      error "ECO route: $name was resized to [[$inst getMaster] getName] by the repair"
    }
    foreach {term net} $pins {
      if {$net ne ""} {
        dict set changed_nets $net 1
      }
    }
  }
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
set intended {}
foreach inst $added {
  dict set intended [$inst getName] [$inst getLocation]
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set far 0
set farthest 0.0
foreach inst $added {
  lassign [dict get $intended [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 10.0} {
    incr far
  }
  set farthest [expr {max($farthest, $moved)}]
}
puts [format "ECO route: legalization moved %d of the %d new cells more than 10 um from where the repair put them, the farthest %.1f um" \
  $far [llength $added] $farthest]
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
