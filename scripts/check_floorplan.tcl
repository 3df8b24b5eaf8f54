# Floorplan and scan check

# Usage: LEVEL=mlrx_link DATABASE=build/mlrx_link/place.odb \
#          openroad -no_init -exit scripts/check_floorplan.tcl

source flow/common.tcl

set database $::env(DATABASE)
set failures 0

proc pass {message} {
  puts "  pass  $message"
}

proc fail {message} {
  global failures
  puts "  FAIL  $message"
  incr failures
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

puts "Checking $database against the $level settings and limits"
if {![file exists $database]} {
  fail "$database does not exist"
  exit 1
}
read_physical_views
read_timing_views slow
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the routing limits of the level's specification
set limits [read [open signoff/$level.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

puts "Routing layers"
set highest [lindex [split $routing_layers -] end]
if {[layer_number $highest] <= [layer_number $top_layer]} {
  pass "signals route up to $highest, within $top_layer"
} else {
  fail "signals route up to $highest, above $top_layer"
}
if {$strap_layer eq $top_supply_layer} {
  pass "supply pins on $strap_layer"
} else {
  fail "supply pins on $strap_layer, not $top_supply_layer"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
if {[llength $high_pins]} {
  fail "pins above their layer limit: [lrange $high_pins 0 9]"
} else {
  pass "every pin within its layer limit"
}

if {$level eq "mlrx_link"} {
  puts "Utilization"
  set measured [utilization]
  if {abs($measured - $utilization) <= $utilization_tolerance} {
    pass [format "%.1f%% of the core, target %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
  } else {
    fail [format "%.1f%% of the core, target %.0f%% within %.0f points" [expr {100 * $measured}] \
      [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
  }

  puts "Pin sides"
  foreach {edge patterns} [list north $north_pins south $south_pins] {
    set wrong {}
    set positions {}
    foreach pattern $patterns {
      foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        if {!$on_edge} {
          lappend wrong $port
        }
        lappend positions [$box xMin]
      }
    }
    if {[llength $wrong]} {
      fail "[llength $wrong] pins off the $edge edge: [lrange $wrong 0 9]"
    } else {
      pass "[llength $positions] pins on the $edge edge"
    }
    if {$positions eq [lsort -integer $positions]} {
      pass "$edge pins in the order of the settings"
    } else {
      fail "$edge pins out of the order of the settings"
    }
  }
}

if {$level eq "mlrx_top"} {
  puts "Partitions"
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
  if {[llength $partitions] == [llength $partition_names]} {
    pass "[llength $partitions] partitions"
  } else {
    fail "[llength $partitions] partitions, expected [llength $partition_names]"
  }
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
    set strip [microns [expr {[$core yMax] - [$box yMax]}]]
    if {abs($strip - $north_strip) > 0.5} {
      fail [format "[$inst getName] stands %.2f um below the core top, not %.1f" $strip $north_strip]
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$gap > $max_channel || $gap <= 0} {
        fail [format "channel of %.2f um between [$previous getName] and [$inst getName]" $gap]
      } else {
        pass [format "channel of %.2f um between [$previous getName] and [$inst getName]" $gap]
      }
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL" && [microns [$halo xMax]] > $max_channel} {
      fail "[$inst getName] has a keep-out over $max_channel um"
    }
    set previous $inst
  }

  puts "Macro orientation"
  foreach pair [sram_pairs] {
    set edges {}
    foreach column $pair orient {MY R0} {
      foreach name $column {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          fail "$name is missing"
          continue
        }
        if {[$inst getOrient] eq $orient} {
          pass "$name is $orient"
        } else {
          fail "$name is [$inst getOrient], not $orient"
        }
        lappend edges [expr {$orient eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
      }
    }
    set facing [microns [expr {[tcl::mathfunc::min {*}[lrange $edges end-[expr {[llength [lindex $pair 1]] - 1}] end]] - [tcl::mathfunc::max {*}[lrange $edges 0 [expr {[llength [lindex $pair 0]] - 1}]]]}]]
    if {abs($facing - $pair_channel) < 0.1} {
      pass [format "pins face a %.1f um channel" $facing]
    } else {
      fail [format "pins face a %.2f um channel, not %.1f" $facing $pair_channel]
    }
  }
}

puts "Scan chains"
read_constraints func
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# Follow a chain net through repair buffers to the next SI pin or to a port
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue] && [llength $queue] < 64} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return {none ""}
}

set chained {}
set unstitched {}
for {set chain $first_scan_port} {$chain < $first_scan_port + $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set clocks {}
  set end ""
  while {[llength $members] <= $max_chain_length + 1} {
    lassign [next_in_chain $net] kind next
    if {$kind ne "flop"} {
      set end $next
      break
    }
    lappend members [$next getName]
    dict set clocks [dict get $domain [$next getName]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $members]} {
    lappend unstitched $chain
    continue
  }
  lappend chained {*}$members
  set label "chain $chain: [llength $members] flops on [dict keys $clocks]"
  if {[llength $members] > $max_chain_length} {
    fail "chain $chain: over $max_chain_length flops"
  } elseif {$end ne "scan_out\[$chain\]"} {
    fail "$label ends at '$end', not scan_out\[$chain\]"
  } elseif {[dict size $clocks] != 1} {
    fail "$label, more than one clock"
  } elseif {[string match $synchronizer_first_stage [lindex $members end]]} {
    fail "$label, ends on the synchronizer stage [lindex $members end]"
  } else {
    pass $label
  }
}
if {[llength $unstitched] == $scan_chains} {
  puts "  note  no chain is stitched yet"
} elseif {[llength $unstitched]} {
  fail "chains [join $unstitched {, }] are not stitched"
}
if {[llength $chained]} {
  set flops [llength [get_cells -filter {ref_name =~ SDFH*}]]
  if {[llength $chained] == $flops && [llength [lsort -unique $chained]] == $flops} {
    pass "every one of $flops scan flops in exactly one chain"
  } else {
    fail "[llength [lsort -unique $chained]] of $flops scan flops in the chains"
  }
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
