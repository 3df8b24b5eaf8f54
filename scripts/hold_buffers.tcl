# Hold buffers by cause

source flow/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
source flow/backend.tcl
source scripts/parasitics.tcl

proc note {message} {
  puts "hold buffers: $message"
  flush stdout
}

proc stop {message} {
  puts "hold buffers: FAIL: $message"
  exit 1
}

set mode $::env(MODE)
set output $::env(OUTPUT)
set modes {func shift capture}
set causes {crossing macro_pin scan_chain other unattributed}
set columns {buffer master area_um2 mode found slack_ps corner startpoint start_kind
  launch_clock endpoint end_kind capture_clock}
file mkdir $output

# Read a CSV that this script wrote, with its header line checked
proc read_rows {file header} {
  if {![file readable $file]} {
    stop "missing file '$file'"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $header ,]} {
    stop "$file does not begin with the header [join $header ,]"
  }
  return [lmap line [lrange $lines 1 end] {split $line ,}]
}

# Table step
# Each buffer takes the worst hold path through it over the modes, and the
# cause of that path.
if {$mode eq "table"} {
  set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "unnamed"}]
  set budget [expr {$level eq "mlrx_link" ? 8 : 10}]

  # Read each mode's paths and check that every mode saw the same buffers
  set cells_area ""
  set worst {}
  set seen {}
  foreach session_mode $modes {
    set file $output/$level.$session_mode.csv
    set rows [read_rows $file [list {*}$columns cells_area_um2]]
    if {![llength $rows]} {
      stop "$file lists no hold buffer"
    }
    set names {}
    foreach row $rows {
      if {[llength $row] != [llength $columns] + 1} {
        stop "$file: unparsed line '[join $row ,]'"
      }
      set fields [dict create]
      foreach column [list {*}$columns cells_area_um2] value $row {
        dict set fields $column $value
      }
      if {[dict get $fields mode] ne $session_mode} {
        stop "$file holds a row of mode [dict get $fields mode]"
      }
      if {$cells_area eq ""} {
        set cells_area [dict get $fields cells_area_um2]
      } elseif {[dict get $fields cells_area_um2] ne $cells_area} {
        stop "$file counts [dict get $fields cells_area_um2] um2 of standard cells, another mode $cells_area"
      }
      set name [dict get $fields buffer]
      lappend names $name
      if {[dict get $fields found] eq "none"} {
        if {![dict exists $worst $name]} {
          dict set worst $name $fields
        }
        continue
      }
      if {![dict exists $worst $name] || [dict get $worst $name found] eq "none" ||
          [dict get $fields slack_ps] < [dict get $worst $name slack_ps]} {
        dict set worst $name $fields
      }
    }
    set names [lsort $names]
    if {$seen eq ""} {
      set seen $names
    } elseif {$names ne $seen} {
      stop "$file lists other hold buffers than the $modes modes before it"
    }
    note "read [llength $rows] buffers of mode $session_mode"
  }

  # Functional clocks of registers and ports, for the test modes, where one
  # scan clock takes every register
  set domains {}
  foreach row [read_rows $output/$level.domains.csv {object clocks}] {
    lassign $row object clocks
    dict set domains $object [split $clocks " "]
  }
  if {![dict size $domains]} {
    stop "$output/$level.domains.csv lists no register"
  }

  proc disjoint {first second} {
    foreach item $first {
      if {$item in $second} {
        return 0
      }
    }
    return 1
  }

  # Give each buffer its cause, in the order crossing, macro pin, scan
  # chain, other. A shift hop into a synchronizer's first stage is a scan
  # path, so the synchronizer and domain tests leave scan inputs out.
  set counts [dict create]
  set areas [dict create]
  foreach cause $causes {
    dict set counts $cause 0
    dict set areas $cause 0.0
  }
  set listing [open $output/$level.buffers.csv w]
  puts $listing [join [list {*}$columns cause] ,]
  foreach name $seen {
    set fields [dict get $worst $name]
    dict with fields {}
    set start_object [lindex [split $startpoint /] 0]
    set end_object [lindex [split $endpoint /] 0]
    if {$found eq "none"} {
      set cause unattributed
    } elseif {$launch_clock ne $capture_clock ||
              ($end_kind ne "scan_input" &&
               ([string match $synchronizer_first_stage $end_object] ||
                ($mode ne "func" && [dict exists $domains $start_object] &&
                 [dict exists $domains $end_object] &&
                 [disjoint [dict get $domains $start_object] [dict get $domains $end_object]])))} {
      set cause crossing
    } elseif {$start_kind in {sram partition} || $end_kind in {sram partition} ||
              ($level eq "mlrx_link" && "port" in [list $start_kind $end_kind])} {
      set cause macro_pin
    } elseif {$end_kind eq "scan_input"} {
      set cause scan_chain
    } else {
      set cause other
    }
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area_um2}]
    puts $listing [join [list {*}[lmap column $columns {dict get $fields $column}] $cause] ,]
  }
  close $listing
  note "wrote $output/$level.buffers.csv"

  # Table and excerpt
  set total_count [tcl::mathop::+ {*}[dict values $counts]]
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  set table [open $output/$level.csv w]
  puts $table "level,cause,buffers,area_um2,share_pct,budget_pct,within_budget"
  set labels {crossing "Crossing" macro_pin "Macro pin" scan_chain "Scan chain" other "Other"
    unattributed "Not attributed"}
  set excerpt [open $output/$level.rst w]
  puts $excerpt ".. list-table:: ``$level``, run ``$run`` ([format %.1f $cells_area] um2 of standard cells)"
  puts $excerpt "   :header-rows: 1\n"
  puts $excerpt "   * - Cause\n     - Buffers\n     - Area (um2)\n     - Share of standard-cell area"
  foreach cause $causes {
    set share [expr {100 * [dict get $areas $cause] / $cells_area}]
    puts $table [join [list $level $cause [dict get $counts $cause] \
      [format %.2f [dict get $areas $cause]] [format %.2f $share] "" ""] ,]
    puts $excerpt "   * - [dict get $labels $cause]\n     - [dict get $counts $cause]\n     -\
      [format %.2f [dict get $areas $cause]]\n     - [format %.2f%% $share]"
    note [format "%-13s %5d buffers %8.2f um2 %6.2f%%" $cause [dict get $counts $cause] \
      [dict get $areas $cause] $share]
  }
  set share [expr {100 * $total_area / $cells_area}]
  set within [expr {$share < $budget ? "yes" : "no"}]
  puts $table [join [list $level all $total_count [format %.2f $total_area] [format %.2f $share] \
    $budget $within] ,]
  puts $excerpt "   * - All, against under $budget%\n     - $total_count\n     -\
    [format %.2f $total_area]\n     - [format %.2f%% $share] ([expr {$within eq "yes" ? "within" : "over"}] budget)"
  close $table
  close $excerpt
  note [format "%-13s %5d buffers %8.2f um2 %6.2f%% of %.1f um2, budget under %d%%: %s" all \
    $total_count $total_area $share $cells_area $budget $within]
  note "wrote $output/$level.csv and $output/$level.rst"
  exit 0
}

# Path step, one mode
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
if {$mode ni $modes} {
  stop "unknown mode '$mode'"
}
# Hold repair names its buffers hold1, hold2 and so on, unless the flow
# gives it another prefix
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
if {![file readable $database]} {
  stop "missing database '$database'"
}
# Time the top against the routed partition, as sign-off does
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "final"}]
note "$level, $database, mode $mode, slow and fast corners, parasitics $parasitics"
set started [clock seconds]

# Read both back-end corners, with the partition's test view in the test modes
read_physical_views
read_corner_views [expr {$mode eq "func" ? "func" : "test"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell area, and the kind of every master
set cells_area 0.0
set kinds {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    dict set kinds $master_name [expr {
      $master_name in $sram_masters ? "sram" :
      $master_name in $hardened_blocks ? "partition" :
      [$master isSequential] ? "register" : "logic"}]
  }
  if {[$master getType] in {BLOCK CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cells_area [expr {$cells_area + [master_area $master]}]

  # Pick the hold buffers by name. A name that matches a cell other than a
  # buffer or delay cell means the naming is not the one assumed here.
  if {![regexp $hold_pattern [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} $master_name]} {
    stop "[$inst getName] matches the hold buffer names ($hold_pattern) but is a $master_name"
  }
  if {[$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL" ||
      [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    stop "hold buffer [$inst getName] is not connected"
  }
  lappend hold_buffers $inst
}
if {![llength $hold_buffers]} {
  stop "no cell is named like a hold buffer ($hold_pattern), so the back end's naming is unknown"
}
note [format "%d hold buffers, %.1f um2 of standard cells" [llength $hold_buffers] $cells_area]

# Annotate the wires
switch $parasitics {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    check_annotation
  }
  default {
    if {![file readable $parasitics]} {
      stop "missing SPEF '$parasitics'"
    }
    read_parasitics $parasitics
    check_annotation
  }
}

# Constrain on the built tree with every clock propagated
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min
note [format "worst hold slack %.1f ps after %d s" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [expr {[clock seconds] - $started}]]

# Name, kind and clock of each end of a path
proc pin_kind {pin} {
  global kinds
  if {[$pin is_top_level_port]} {
    return port
  }
  set kind [dict get $kinds [get_property [$pin instance] ref_name]]
  if {$kind eq "register" && [$pin port_name] eq "SI"} {
    return scan_input
  }
  return $kind
}

proc path_fields {end} {
  set path [$end path]
  set start [[$path start_path] pin]
  if {![regexp {^\S+ (\S+) \S+ (\S+) [\^v] clk_src} [$path tag] -> corner launch]} {
    set launch none
    regexp {^\S+ (\S+) } [$path tag] -> corner
  }
  set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
  return [dict create slack_ps [format %.2f [sta::time_sta_ui [$end slack]]] corner $corner \
    startpoint [get_full_name $start] start_kind [pin_kind $start] launch_clock $launch \
    endpoint [get_full_name [$end pin]] end_kind [pin_kind [$end pin]] capture_clock $capture]
}

# The worst hold path through each buffer's output, looked up on its own.
# A list of the five worst paths of every endpoint (find_timing_paths with
# -endpoint_path_count 5 -unique_paths_to_endpoint) gave, on the seventh top
# build, the path from u_rob.u_payload.lane_data_q[60] through hold14611 to
# the SRAM pin u_rob.u_payload.g_bank[5].u_sram.u_ram/wd_in[60] at 62.26 ps,
# while the lookup through the buffer found the same start and end at
# 57.12 ps (runs/top_closure.rst), so the list is not used to settle a buffer.
proc worst_through {name} {
  set worst ""
  foreach end [find_timing_paths -through [get_pins $name/Y] -path_delay min \
                 -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Write one row for each buffer
set channel [open $output/$level.$mode.csv.part w]
puts $channel [join [list {*}$columns cells_area_um2] ,]
set unfound 0
set index 0
foreach inst $hold_buffers {
  incr index
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  set fields {}
  set found none
  set worst [worst_through $name]
  if {$worst ne ""} {
    set fields [path_fields $worst]
    set found looked_up
  } else {
    incr unfound
    foreach column [lrange $columns 5 end] {
      dict set fields $column ""
    }
  }
  dict set fields buffer $name
  dict set fields master [$master getName]
  dict set fields area_um2 [format %.4f [master_area $master]]
  dict set fields mode $mode
  dict set fields found $found
  puts $channel [join [list {*}[lmap column $columns {dict get $fields $column}] \
    [format %.4f $cells_area]] ,]
  if {$index % 250 == 0} {
    note "$index of [llength $hold_buffers] buffers looked up"
  }
}
close $channel
note "[llength $hold_buffers] buffers looked up, $unfound with no constrained hold path in mode $mode"

# Functional clocks of the registers and ports, which the test modes need
# to tell a crossing from a path inside one domain
if {$mode eq "func"} {
  set channel [open $output/$level.domains.csv.part w]
  puts $channel "object,clocks"
  set count 0
  foreach pin [all_registers -clock_pins] {
    set clocks {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [\^v] } [[$paths next] tag] -> clock] && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
    if {[llength $clocks]} {
      puts $channel "[get_full_name [$pin instance]],[join [lsort $clocks] { }]"
      incr count
    }
  }
  foreach port [all_inputs] {
    set clocks {}
    foreach side {rise fall} {
      set paths [[lindex [[sta::get_port_pin_error port [get_full_name $port]] vertices] 0] path_iterator $side min]
      while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [\^v] clk_src} [[$paths next] tag] -> clock] && $clock ni $clocks} {
          lappend clocks $clock
        }
      }
      $paths finish
    }
    if {[llength $clocks]} {
      puts $channel "[get_full_name $port],[join [lsort $clocks] { }]"
      incr count
    }
  }
  set captured {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    if {[$end target_clk] ne "NULL"} {
      dict lappend captured [get_full_name [$end pin]] [get_name [$end target_clk]]
    }
  }
  dict for {port clocks} $captured {
    puts $channel "$port,[join [lsort -unique $clocks] { }]"
    incr count
  }
  close $channel
  file rename -force $output/$level.domains.csv.part $output/$level.domains.csv
  note "wrote the functional clocks of $count registers and ports"
}
file rename -force $output/$level.$mode.csv.part $output/$level.$mode.csv
note "wrote $output/$level.$mode.csv after [expr {[clock seconds] - $started}] s"
