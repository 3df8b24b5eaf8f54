# Hold repair on the routed top by threshold-voltage swaps
#
# Runs between the ECO's decision and apply steps (flow/eco.tcl) on the
# top alone. It reads the routed database with the setup swaps of the
# decision step, and times it on the same extracted parasitics
# ($build/eco.spef) in the functional mode. While a hold path misses, the
# cell on it with the most setup slack that has a slower flavour (SLVT to
# LVT, LVT to RVT) is swapped, and the swap is taken back if the cell's own
# setup slack or the worst setup slack then falls below the margin.
# Registers are left out: on the routed probe of the fifth build, a run
# that let the launching register be swapped as well took back all 15 of
# its swaps and still ended with the worst setup slack at -854.6 ps, against
# -3.9 ps before it; the run without registers kept its 7 swaps with setup
# unchanged. The cause was not traced (runs/top_closure.rst). The flavours
# of a cell share their outline and pins, so no cell moves and the routing
# stays as it is. The combined list replaces $build/eco_swaps.list,
# which the apply step reads.
#
# A second session (ECO_MODE=capture) then repairs hold in the test modes,
# which the functional session cannot see: on the ninth build hold missed
# by 3.1 ps at the slow corner in shift and capture alone, from dec0_data
# into the decoded-data buffers (run top_signoff_ninth). It times the
# capture mode on the test views with the scan enable left free, so that
# the shift paths are timed as well. Setup in those modes has a 10 ns
# cycle, so a swap there must keep the functional setup instead: the
# functional session writes each swappable cell's worst functional setup
# slack after its own swaps ($build/eco_setup_room.txt), and the test
# session swaps only cells left untouched that keep test_swap_room ps of it.
# A swap to the next slower flavour adds a few picoseconds to a cell's
# delay, well within that room.

source flow/common.tcl
source flow/backend.tcl
source flow/eco_common.tcl

set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$eco_mode ni {func capture}} {
  error "ECO hold: unknown mode $eco_mode"
}
read_physical_views
read_corner_views [expr {$eco_mode eq "func" ? "func" : "test"}]
read_db $build/route.odb
set_backend_rc

set hold_target 2
set setup_floor 5
set hold_rounds 600
set test_swap_room 30

# The masters as routed, and the setup swaps of the decision step
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
set channel [open $build/eco_swaps.list]
set setup_swaps [read $channel]
close $channel
foreach {name master} $setup_swaps {
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "ECO hold: cannot swap $name to $master"
  }
  $inst swapMaster $new
}
puts "ECO hold: [expr {[llength $setup_swaps] / 2}] swaps taken from the earlier steps"

foreach corner $backend_corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints $eco_mode
set_propagated_clock [all_clocks]
if {$eco_mode eq "capture"} {
  unset_case_analysis [get_ports scan_en]
  # The functional setup slack of each cell, from the functional session
  set room {}
  set channel [open $build/eco_setup_room.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "ECO hold: unreadable line in $build/eco_setup_room.txt: $line"
    }
    dict set room {*}$line
  }
  close $channel
  if {![dict size $room]} {
    error "ECO hold: $build/eco_setup_room.txt lists no cell"
  }
}

proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
  return [expr {$slower eq "NULL" ? "" : $slower}]
}

# Worst setup slack at a pin, in ps (the libraries' time unit)
proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Worst hold slack at each corner, in ps
proc corner_hold_slacks {} {
  set text {}
  foreach corner $::backend_corners {
    set path [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    lappend text [format "%s %.1f ps" $corner [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]]
  }
  return [join $text ", "]
}

# Setup past the worst path: the decision step (flow/eco.tcl) swaps on the
# worst path alone and stops once that path has no cell left to swap, which
# on the ninth build left 7 endpoints under zero behind one clock gate's
# enable (run top_signoff_ninth). The functional session goes on from
# there, endpoint by endpoint in order of slack: each round swaps the
# slowest cell with a faster flavour on the worst path that still has one,
# and an endpoint whose path has none is set aside. Registers and hold-fixing
# delay cells are swapped like any other cell, as in the decision step; the
# hold steps below read the result.
set eco_setup_margin 5
set setup_rounds_limit 300
set setup_stuck {}
set setup_swaps 0
if {$eco_mode eq "func"} {
  puts [format "ECO setup: WNS %.1f ps before the steps past the worst path" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  while {$setup_swaps < $setup_rounds_limit} {
    set target ""
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max [expr {$eco_setup_margin * 1.0}]] {
      if {[get_property $path slack] >= $eco_setup_margin} break
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $setup_stuck $endpoint]} continue
      set target [slowest_swappable_cell $path]
      if {$target ne ""} break
      dict set setup_stuck $endpoint [get_property $path slack]
    }
    if {$target eq ""} break
    set from [[$target getMaster] getName]
    $target swapMaster [fastest_flavour [$target getMaster]]
    incr setup_swaps
    puts [format "ECO setup: %s %s to %s, WNS %.1f ps" [$target getName] $from \
      [[$target getMaster] getName] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  puts [format "ECO setup: %d swaps past the worst path, WNS %.1f ps; %d endpoints under %d ps with no cell left to swap" \
    $setup_swaps [sta::time_sta_ui [sta::worst_slack_cmd max]] [dict size $setup_stuck] $eco_setup_margin]
  dict for {endpoint slack} $setup_stuck {
    puts [format "ECO setup: no cell left to swap before %s (%.1f ps when set aside)" $endpoint $slack]
  }
}

# Port registers clocked late: the functional session gives the clock gate
# on the branch of each port register that arrives more than
# port_skew_limit - port_skew_room ps after the mean arrival of core_clk's
# registers at the slow corner the fastest flavour of its cell. On the
# eleventh build three registers of the decoded-data buffers sat 49.5 ps
# after that mean at SS, over the 47.05 ps (5% of core_clk's cycle) that
# sign-off allows, behind clock gates of RVT (33.9 ps at SS on the worst
# branch) that the tree builder hangs at the end of a 48 fF level-3 net
# (run top_signoff_eleventh). The
# port registers are those that an input port reaches, or that reach an
# output port, through logic alone; the clock ports, scan_en and test_mode
# are left out. A swap is kept where the worst late register gains, the
# setup WNS stays at or above the hold step's floor and the hold WNS does
# not fall (below the hold target). The hold steps below see the result,
# and the test session reads the swaps from the list.
set port_skew_limit 47.05
set port_skew_room 5
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set regs {}
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} continue
      if {[regexp {^(core_clk|lclk[0-9]*|scan_clk|scan_en|test_mode)$} [$bterm getName]]} continue
      lappend nets [$bterm getNet]
    }
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          dict set regs [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal])
              && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  set pins {}
  dict for {name inst} $regs {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [string map {\\ ""} "$name/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $pins
}
# The arrival of core_clk at each pin at the slow corner and the mean over
# all of the clock's registers, both as sign-off's port budgets count them
# (midway between the early and the late arrival; ::clock_arrival, which
# the constraints source)
proc port_arrivals {pins} {
  lassign [::clock_arrival::measure core_clk] name all means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set by_name {}
  dict for {pin corners} $all {
    if {[dict exists $corners slow]} {
      dict set by_name [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set arrivals {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $by_name $name]} {
      lappend arrivals [list $pin [dict get $by_name $name]]
    }
  }
  return [list $mean $arrivals]
}
proc worst_port_offset {pins} {
  lassign [port_arrivals $pins] mean arrivals
  set worst 0.0
  foreach item $arrivals {
    set worst [expr {max($worst, abs([lindex $item 1] - $mean))}]
  }
  return $worst
}
# The clock gate above a register's clock pin, through buffers alone
proc clock_gate_above {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# The port registers' clock gates (see above), before the hold swaps
set wns_before_ports [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$eco_mode eq "func"} {
  set port_pins [port_register_clock_pins]
  lassign [port_arrivals $port_pins] mean arrivals
  set late_gates {}
  set late 0
  set ungated 0
  foreach item $arrivals {
    lassign $item pin time
    if {$time - $mean <= $port_skew_limit - $port_skew_room} continue
    incr late
    set gate [clock_gate_above $pin]
    if {$gate eq ""} {
      incr ungated
      continue
    }
    dict set late_gates [$gate getName] $gate
  }
  set offset_before [worst_port_offset $port_pins]
  puts [format "ECO port skew: %d port registers on core_clk, mean %.1f ps at SS, worst %.1f ps from it; %d more than %.1f ps late, behind %d clock gates (%d behind none)" \
    [llength $arrivals] $mean $offset_before $late [expr {$port_skew_limit - $port_skew_room}] [dict size $late_gates] $ungated]
  dict for {name gate} $late_gates {
    set old [$gate getMaster]
    set fast [fastest_flavour $old]
    if {$fast eq "" || [$fast getName] eq [$old getName]} {
      puts "ECO port skew: $name is [$old getName], no faster flavour"
      continue
    }
    set before [worst_port_offset $port_pins]
    set hold_was [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $gate swapMaster $fast
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set after [worst_port_offset $port_pins]
    if {$after < $before && $wns >= min($setup_floor, $wns_before_ports) && $hold_now >= min($hold_was, $hold_target)} {
      puts [format "ECO port skew: %s %s to %s, worst offset %.1f to %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
        $name [$old getName] [$fast getName] $before $after $wns $hold_now]
    } else {
      $gate swapMaster $old
      puts [format "ECO port skew: %s to %s refused (worst offset %.1f to %.1f ps, setup WNS %.1f ps, hold WNS %.1f to %.1f ps)" \
        $name [$fast getName] $before $after $wns $hold_was $hold_now]
    }
  }
  puts [format "ECO port skew: worst offset %.1f ps after the swaps (%.1f ps before)" \
    [worst_port_offset $port_pins] $offset_before]
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO hold: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
set setup_limit [expr {min($setup_floor, $setup_before)}]
puts "ECO hold: mode $eco_mode, hold WNS by corner: [corner_hold_slacks]"

# Slew: the functional session first gives the driver of each pin within
# slew_room ps of the slew limit at the slow corner the next faster flavour
# (RVT to LVT, LVT to SLVT), up to twice, while the pin's slew improves. On
# the ninth build 7 pins stood over the 320 ps limit at SS after the ECO
# (run top_signoff_ninth), and a global route of the next flow left one
# behind a delay cell of the slowest flavour that a late hold repair had
# put before a 14.9 fF net, at 350 ps (runs/top_closure.rst). A faster
# flavour only shortens paths, so setup gains; the hold steps below leave
# these cells alone, and sign-off reads the hold that results.
set slew_room 16
proc faster_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}[expr {$flavour eq "R" ? "L" : "SL"}]]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}
set refused {}
set slew_cells {}
if {$eco_mode eq "func"} {
  # The violators against a limit lowered by the room, in this session
  # alone
  set limit 320
  set_max_transition [expr {$limit - $slew_room}] [current_design]
  tee -variable slew_report {report_check_types -max_slew -violators -corner slow}
  set lines [regexp -all -line -inline {^\S+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $slew_report]
  if {[llength $lines] != [regexp -all -line {\(VIOLATED\)$} $slew_report]} {
    error "ECO slew: unparsed lines in the slew report:\n$slew_report"
  }
  set slew_pins {}
  foreach line $lines {
    lappend slew_pins [lindex $line 0]
  }
  puts "ECO slew: [llength $slew_pins] pins within $slew_room ps of the limit or over it at the slow corner before the swaps"
  set slew_swaps 0
  foreach name $slew_pins {
    set pin [get_pins -quiet [string map {\\ ""} $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        puts "ECO slew: $name is a port, left alone"
        continue
      }
      error "ECO slew: cannot find the pin $name of the slew report"
    }
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      puts "ECO slew: $name has no driving cell, left alone"
      continue
    }
    set inst [sta::sta_to_db_pin $driver]
    set inst [$inst getInst]
    for {set step 0} {$step < 2} {incr step} {
      set before [pin_slew $pin]
      set faster [faster_flavour [$inst getMaster]]
      if {$faster eq "" || [[$inst getMaster] isSequential]} break
      set old [$inst getMaster]
      $inst swapMaster $faster
      set after [pin_slew $pin]
      if {$after >= $before} {
        $inst swapMaster $old
        break
      }
      dict set slew_cells [$inst getName] 1
      incr slew_swaps
      puts [format "ECO slew: %s to %s, %s %.1f to %.1f ps" [$inst getName] [$faster getName] $name $before $after]
      if {$after <= $limit - $slew_room} break
    }
  }
  tee -variable slew_report {report_check_types -max_slew -violators -corner slow}
  set left [llength [regexp -all -line -inline {\(VIOLATED\)$} $slew_report]]
  puts "ECO slew: $slew_swaps swaps, $left pins within $slew_room ps of the limit or over it after them"
  set_max_transition $limit [current_design]
}

# Each round takes the worst hold paths, one to an endpoint, and swaps on
# the first of them that has a cell with setup room
set rounds 0
set swapped 0
while {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target && $rounds < $hold_rounds} {
  incr rounds
  set best ""
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $hold_target} break
    set best_slack -1e9
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL"} continue
      if {[dict exists $refused [$inst getName]] || [dict exists $slew_cells [$inst getName]]} continue
      if {[[$inst getMaster] isSequential] || [slower_flavour [$inst getMaster]] eq ""} continue
      if {$eco_mode eq "func"} {
        set slack [pin_setup_slack $pin]
      } else {
        # Functional setup room, in a cell that no step has swapped yet
        set name [$inst getName]
        if {![dict exists $room $name] || [[$inst getMaster] getName] ne [dict get $routed $name]} continue
        set slack [expr {[dict get $room $name] - $test_swap_room}]
      }
      if {$slack >= $setup_limit && $slack > $best_slack} {
        set best $inst
        set best_pin $pin
        set best_slack $slack
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    puts "ECO hold: no cell with setup room on the 50 worst hold paths"
    break
  }
  set old [$best getMaster]
  $best swapMaster [slower_flavour $old]
  if {$eco_mode eq "func"} {
    set own [pin_setup_slack $best_pin]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  } else {
    set own 1e9
    set worst 1e9
  }
  if {$own < $setup_limit || $worst < $setup_limit} {
    $best swapMaster $old
    dict set refused [$best getName] 1
    continue
  }
  incr swapped
}

# Write the combined list: every cell whose master differs from the route
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    error "ECO hold: $name was added"
  }
  set old [[ord::get_db] findMaster [dict get $routed $name]]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "ECO hold: $name went from [$old getName] to [$new getName], another outline"
  }
  lappend swaps $name [$new getName]
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO hold: %d rounds, %d hold swaps kept, %d refused; setup WNS %.1f ps, hold WNS %.1f ps" \
  $rounds $swapped [dict size $refused] $setup_after $hold_after]
puts "ECO hold: hold WNS by corner after: [corner_hold_slacks]"
puts "ECO hold: [expr {[llength $swaps] / 2}] swaps in all"
set channel [open $build/eco_swaps.list w]
foreach {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel

# The functional session writes each swappable cell's worst setup slack
# over its outputs, in ps, for the test session
if {$eco_mode eq "func"} {
  set channel [open $build/eco_setup_room.txt w]
  set listed 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential] || [slower_flavour [$inst getMaster]] eq ""} continue
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "output"} continue
      set worst [expr {min($worst, [pin_setup_slack $pin])}]
    }
    if {$worst < 1e9} {
      puts $channel [list [$inst getName] [format %.2f $worst]]
      incr listed
    }
  }
  close $channel
  puts "ECO hold: functional setup slack of $listed cells written for the test modes"
}
