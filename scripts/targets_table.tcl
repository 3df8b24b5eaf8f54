# Per-level targets table

source flow/common.tcl
# Report on four threads, half of what the flow stages take
set_thread_count 4
source flow/backend.tcl
source scripts/parasitics.tcl

proc note {message} {
  puts "targets: $message"
}

proc stop {message} {
  puts "targets: FAIL: $message"
  exit 1
}

set database $::env(DATABASE)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set table $::env(TABLE)
# Hold repair names its buffers hold1, hold2 and so on, unless the flow
# gives it another prefix
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
if {![file readable $database]} {
  stop "missing database '$database'"
}
note "$level, $database, mode $mode, slow corner, parasitics $parasitics"

# Read the slow corner, with the partition's test view in the test modes
read_physical_views
read_timing_views slow [expr {$mode eq "func" ? "func" : "test"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Annotate the wires
switch $parasitics {
  placement {
    set_backend_rc
    estimate_parasitics -placement
  }
  extract {
    set wired 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr wired
      }
    }
    if {!$wired} {
      stop "$database has no routed wires to extract"
    }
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
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set rows {}
proc row {figure group value unit {limit ""} {meets ""}} {
  global rows level mode
  lappend rows [list $level $mode $figure $group $value $unit $limit $meets]
}

proc microns2 {area} {
  global dbu
  return [expr {double($area) / $dbu / $dbu}]
}

proc master_area {master} {
  return [microns2 [expr {double([$master getWidth]) * [$master getHeight]}]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Sort the instances: standard cells, taps and physical cells, macros
set cells {}
set taps_area 0.0
set cells_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    BLOCK {
      lappend macros $inst
    }
    CORE_WELLTAP - ENDCAP {
      set taps_area [expr {$taps_area + [master_area $master]}]
    }
    CORE_SPACER {}
    default {
      lappend cells $inst
      set cells_area [expr {$cells_area + [master_area $master]}]
    }
  }
}
if {![llength $cells]} {
  stop "$database holds no standard cells"
}

# Count the buffers and inverters of the tree behind a clock port
proc clock_buffers {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set nets [list [$bterm getNet]]
  set seen {}
  set buffers 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      dict set seen $inst 1
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $buffers
}

# Each clock's port
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![$clock is_propagated]} {
    stop "clock $name is not propagated"
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    stop "clock $name has [llength $sources] sources"
  }
  dict set clock_ports $name [get_full_name [lindex $sources 0]]
}

# Latest and earliest arrival of each clock at a pin, from the port, in ps
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
      if {$kind eq "ideal"} {
        stop "clock $clock is ideal at [get_full_name $pin]"
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock $side] ||
          ($side eq "max" && $time > [dict get $found $clock $side]) ||
          ($side eq "min" && $time < [dict get $found $clock $side])} {
        dict set found $clock $side $time
      }
    }
    $paths finish
  }
  return $found
}

# Clock sinks by group: registers, the registers of each named tree, SRAM
# clock pins and partition clock pins
set groups_of {}
dict for {group root} $tree_groups {
  foreach name [dict keys [tree_registers $root]] {
    dict lappend groups_of $name $group
  }
}
# Macros' clock pins come in below, under their own kind, although their
# timing models make them registers too
set macro_names {}
foreach inst $macros {
  dict set macro_names [string map {\\ ""} [$inst getName]] 1
}
set sinks {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set inst [$pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  if {[dict exists $macro_names [string map {\\ ""} $name]]} continue
  set groups [concat registers [expr {[dict exists $groups_of $name] ? [dict get $groups_of $name] : {}}]]
  lappend sinks [list $pin $groups]
}
foreach inst $macros {
  set kind [expr {[[$inst getMaster] getName] in $sram_masters ? "srams" : "partitions"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    if {[dict size [clock_arrivals $pin]]} {
      lappend sinks [list $pin $kind]
    }
  }
}

# Insertion and skew: latest arrival from the port, and the spread of the
# sinks' mean arrivals
set origins {}
dict for {clock port} $clock_ports {
  dict set origins $clock [dict get [clock_arrivals [sta::get_port_pin_error port $port]] $clock]
}
set latencies {}
foreach sink $sinks {
  lassign $sink pin groups
  dict for {clock sides} [clock_arrivals $pin] {
    if {![dict exists $sides max] || ![dict exists $sides min]} continue
    set late [expr {[dict get $sides max] - [dict get $origins $clock max]}]
    set early [expr {[dict get $sides min] - [dict get $origins $clock min]}]
    foreach group $groups {
      dict lappend latencies [list $clock $group] [list $late $early]
    }
  }
}
dict for {clock port} $clock_ports {
  set count 0
  foreach key [dict keys $latencies [list $clock *]] {
    if {[lindex $key 1] in {registers srams partitions}} {
      incr count [llength [dict get $latencies $key]]
    }
  }
  if {!$count} {
    stop "clock $clock reaches no sink"
  }

  # A clock with more than one sink must reach them through a tree
  set buffers [clock_buffers $port]
  if {!$buffers && $count > 1} {
    stop "clock $clock has no tree: its port $port reaches $count sinks through no buffer"
  }
  note "clock $clock: $count sinks, $buffers tree buffers and inverters behind $port"
}
# Clock limits of the requirements: 590 ps from the block's port to any
# sink, 350 ps of it within a partition, so a partition's clock pins at the
# top may take the other 240 ps. Skew 80 ps within a partition and 100 ps
# across the levels.
proc insertion_limit {group} {
  global level
  if {$level eq "mlrx_link"} {
    return 350
  }
  return [expr {$group eq "partitions" ? 590 - 350 : 590}]
}
set skew_limit [expr {$level eq "mlrx_link" ? 80 : 100}]

foreach key [lsort [dict keys $latencies]] {
  lassign $key clock group
  set values [dict get $latencies $key]
  set latest [tcl::mathfunc::max {*}[lmap value $values {lindex $value 0}]]
  set means [lmap value $values {expr {([lindex $value 0] + [lindex $value 1]) / 2}}]
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set insertion_limit [insertion_limit $group]
  row insertion_$clock $group [format %.1f $latest] ps $insertion_limit \
    [expr {$latest <= $insertion_limit ? "yes" : "no"}]
  row skew_$clock $group [format %.1f $spread] ps $skew_limit \
    [expr {$spread <= $skew_limit ? "yes" : "no"}]
  row sinks_$clock $group [llength $values] count
  note [format "clock %-9s %-11s %6d sinks  insertion %6.1f ps  skew %6.1f ps" \
    $clock $group [llength $values] $latest $spread]
}

# Write the table, then fail on every row that misses its limit
proc write_table {} {
  global rows table
  set channel [open $table w]
  puts $channel "level,mode,figure,group,value,unit,limit,meets_limit"
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
  note "wrote $table"
  set misses 0
  foreach row $rows {
    lassign $row -> -> figure group value unit limit meets
    if {$meets eq "no"} {
      note "MISS: $figure $group $value $unit against $limit $unit"
      incr misses
    } elseif {$limit ne "" && $meets ne "yes"} {
      stop "row $figure $group has the limit $limit and no verdict"
    }
  }
  if {$misses} {
    stop "$misses rows miss their limits"
  }
  note "every row with a limit meets it"
}

# The area figures and hold buffers come from the functional mode alone
if {$mode ne "func"} {
  write_table
  exit 0
}

# Utilization of a partition, standard cells and taps over the core
set core [$block getCoreArea]
set core_area [microns2 [expr {double([$core dx]) * [$core dy]}]]
if {![llength $macros]} {
  set utilization [expr {($cells_area + $taps_area) / $core_area}]
  row utilization core [format %.1f [expr {100 * $utilization}]] % 58 \
    [expr {100 * $utilization <= 58 ? "yes" : "no"}]
  note [format "utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]
}

# Channels between neighbouring partitions, west to east
set partitions {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions $index-1] -> west_edge west
  lassign [lindex $partitions $index] east_edge -> east
  set width [expr {double($east_edge - $west_edge) / $dbu}]
  row channel_width $west-$east [format %.2f $width] um [format %.2f $max_channel] \
    [expr {$width <= $max_channel + 1e-6 ? "yes" : "no"}]
  note [format "channel %s to %s: %.2f um" $west $east $width]
}

# SLVT share of the standard cells
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / [llength $cells]}]
row slvt_share cells [format %.2f $slvt_share] % 32 [expr {$slvt_share <= 32 ? "yes" : "no"}]
note [format "SLVT %d of %d cells, %.2f%%" $slvt [llength $cells] $slvt_share]

# Hold buffers by name. A name that matches a cell other than a buffer or
# delay cell means the naming is not the one assumed here.
set hold_buffers {}
foreach inst $cells {
  if {![regexp $hold_pattern [$inst getName]]} continue
  if {![is_buffer [$inst getMaster]]} {
    stop "[$inst getName] matches the hold buffer names ($hold_pattern) but is a [[$inst getMaster] getName]"
  }
  lappend hold_buffers $inst
}
if {![llength $hold_buffers]} {
  stop "no cell is named like a hold buffer ($hold_pattern), so the back end's naming is unknown"
}

# Launch clocks at a pin in this mode
proc launch_clocks {pin} {
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) [\^v]} [[$paths next] tag] -> clock] && $clock ni $clocks} {
      lappend clocks $clock
    }
  }
  $paths finish
  return $clocks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# What a net leads to, through buffers and logic: a synchronizer's first
# stage, a macro or partition pin, a scan input, and the clocks of the
# registers whose data pins it reaches
set reach {}
proc net_reach {net} {
  global reach synchronizer_first_stage macros level
  if {[dict exists $reach $net]} {
    return [dict get $reach $net]
  }
  set found [dict create sync 0 macro 0 scan 0 clocks {}]
  dict set reach $net $found
  if {$level eq "mlrx_link" && [llength [$net getBTerms]]} {
    dict set found macro 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict set found macro 1
    } elseif {[$master isSequential]} {
      if {[string match ICG* [$master getName]]} continue
      if {$pin_name eq "SI"} {
        dict set found scan 1
      } elseif {[string match $synchronizer_first_stage [$inst getName]]} {
        dict set found sync 1
      } else {
        set clock_pin [get_pins "[$inst getName]/CLK"]
        foreach clock [dict keys [clock_arrivals $clock_pin]] {
          if {$clock ni [dict get $found clocks]} {
            dict lappend found clocks $clock
          }
        }
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set further [net_reach [$output getNet]]
        foreach key {sync macro scan} {
          if {[dict get $further $key]} {
            dict set found $key 1
          }
        }
        foreach clock [dict get $further clocks] {
          if {$clock ni [dict get $found clocks]} {
            dict lappend found clocks $clock
          }
        }
      }
    }
  }
  dict set reach $net $found
  return $found
}

# Classify each hold buffer by what its output reaches, in this order:
# crossing, macro pin, scan chain, other
set hold_area 0.0
set classes [dict create crossing {0 0.0} macro_pin {0 0.0} scan_chain {0 0.0} other {0 0.0}]
foreach inst $hold_buffers {
  set area [master_area [$inst getMaster]]
  set hold_area [expr {$hold_area + $area}]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    stop "hold buffer [$inst getName] is not connected"
  }
  set launched [launch_clocks [sta_pin [$inst findITerm A]]]
  set found [net_reach $output]
  set captured [dict get $found clocks]
  set crossing [dict get $found sync]
  foreach clock $launched {
    if {[llength $captured] && $clock ni $captured} {
      set crossing 1
    }
  }
  if {$crossing} {
    set class crossing
  } elseif {[dict get $found macro]} {
    set class macro_pin
  } elseif {[dict get $found scan]} {
    set class scan_chain
  } else {
    set class other
  }
  lassign [dict get $classes $class] count sum
  dict set classes $class [list [incr count] [expr {$sum + $area}]]
}

set hold_limit [expr {$level eq "mlrx_link" ? 8 : 10}]
set hold_share [expr {100 * $hold_area / $cells_area}]
row hold_buffers all [llength $hold_buffers] count
row hold_area_share all [format %.2f $hold_share] % $hold_limit [expr {$hold_share < $hold_limit ? "yes" : "no"}]
note [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $hold_buffers] $hold_area $hold_share $cells_area]
dict for {class figures} $classes {
  lassign $figures count sum
  row hold_buffers $class $count count
  row hold_area_share $class [format %.2f [expr {100 * $sum / $cells_area}]] %
  note [format "  %-10s %5d buffers, %.2f%% of the standard-cell area" $class $count \
    [expr {100 * $sum / $cells_area}]]
}

write_table
