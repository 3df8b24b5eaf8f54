# Top-level clock structure around the tree builder

# Take the SRAM and partition clock pins off the root clock net before the
# tree is built, so that the builder balances the top's own registers alone.
# The SRAMs are hung on the register tree and the partitions on their own
# trunk afterwards.
proc detach_block_clock_pins {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  puts "Clock pins taken off $net_name: [llength $detached]"
  return $detached
}

# Mean of the late and early arrival of core_clk at a pin, in ps
proc mean_arrival {pin_name corner} {
  set arrivals [clock_pin_arrivals [get_pins $pin_name]]
  set late [list core_clk $corner max]
  set early [list core_clk $corner min]
  if {![dict exists $arrivals $late] || ![dict exists $arrivals $early]} {
    error "no core_clk arrival at $pin_name at the $corner corner"
  }
  return [expr {([dict get $arrivals $late] + [dict get $arrivals $early]) / 2.0}]
}

# Registers that reach an instance's data inputs through logic alone
proc driving_registers {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    lappend nets [$iterm getNet]
  }
  set seen {}
  set registers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        dict set registers $driver 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" &&
            [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# Whether a buffer's input comes from the root net through buffers alone
proc reaches_root_through_buffers {buffer root} {
  set inst $buffer
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Hang each SRAM's clock pin on the tree net near it whose clock arrives
# lead_ps before the mean arrival at the registers that drive its inputs, at
# the fast corner, which the write path's setup slack pays for. Each SRAM
# gets a buffer of its own beside that net's driver. Hung straight on the
# net, the 25 fF clock pin slowed whole branches of the tree and spread the
# top's registers over 268 ps (runs/top_cts.rst).
proc hang_srams {srams lead_ps reach_um} {
  set buffer_master $::sram_clock_buffer
  set buffer_delay_ps $::sram_buffer_delay
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Ungated tree nets and the arrival at their drivers
  # Only nets that reach the root through buffers alone qualify, since a
  # net below a clock gate stops while its gate is closed.
  set root [$block findNet $::root_clock_net]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![reaches_root_through_buffers $inst $root]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[catch {mean_arrival $name/Y fast} fast]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net $x $y $fast]
  }

  foreach entry $srams {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set name [string map {\\ ""} $inst_name]
    set registers [driving_registers $inst]
    if {![llength $registers]} {
      error "$name: no register drives its inputs"
    }
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [mean_arrival [string map {\\ ""} [$register getName]]/CLK fast]}]
    }
    set target [expr {$total / [llength $registers] - $lead_ps - $buffer_delay_ps}]
    set pin [$inst findITerm $pin_name]
    set box [$pin getBBox]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net x y fast
      set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
      if {$distance > $reach_um} continue
      set cost [expr {abs($fast - $target) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "$name: no tree net within $reach_um um of its clock pin"
    }
    lassign $best net x y fast
    set label [regsub -all {[^A-Za-z0-9_]+} $name _]
    set clock_net [odb::dbNet_create $block ${label}_clk]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${label}_clk_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s: %d registers at %.1f ps (fast), buffered from %s at %.1f ps" \
      $name [llength $registers] [expr {$total / [llength $registers]}] [$net getName] $fast]
  }
}

# Drive the partitions' clock pins from the root net through a buffered
# trunk: a head buffer at the root, a rise buffer below the partitions' row,
# one branch buffer for each half of the row, and one tap below each pin.
# On the global routes of the fifth build's probe a single net from the head
# to the four taps, about 290 um of wire, cost 155 to 170 ps at the slow
# corner and put the pins 267 to 283 ps from the port (runs/top_closure.rst);
# no net of this trunk spans more than about 160 um.
proc new_trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

proc build_partition_trunk {root_net_name partitions master} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set row [$buffer_master getHeight]
  set root_net [$block findNet $root_net_name]
  set root_driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set root_driver [$iterm getInst]
    }
  }
  lassign [$root_driver getLocation] root_x root_y

  # The partitions' pins, west to east, and the row below them
  set pins {}
  foreach entry $partitions {
    lassign $entry name pin_name
    set pin [[$block findInst $name] findITerm $pin_name]
    set box [$pin getBBox]
    lappend pins [list [$box xMin] [$box yMin] $name $pin]
  }
  set pins [lsort -integer -index 0 $pins]
  set low [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]
  set branch_y [expr {$low - 6 * $row}]

  lassign [new_trunk_buffer partition_clk_head $buffer_master $root_net $root_x $root_y] head trunk
  lassign [new_trunk_buffer partition_clk_rise $buffer_master $trunk $root_x $branch_y] rise span
  set half [expr {([llength $pins] + 1) / 2}]
  foreach side {west east} group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    if {![llength $group]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
    lassign [new_trunk_buffer partition_clk_$side $buffer_master $span $x $branch_y] branch net
    foreach entry $group {
      lassign $entry pin_x pin_y name pin
      lassign [new_trunk_buffer ${name}_clk_tap $buffer_master $net $pin_x [expr {$pin_y - 3 * $row}]] tap pin_net
      $pin connect $pin_net
    }
  }
  puts "Partition trunk: [llength $partitions] pins from $root_net_name"
  lag_top_tree $root_net $head $partitions
}

# Delay the top's own tree behind the root net, one buffer at a time, until
# the top's registers sit on average top_register_lead_ps ahead of the
# partitions' registers at the slow corner, or as near to that as a whole
# buffer comes. The trunk stays on the root net.
# In the fourth build the top's registers lay from 395.5 to 462.1 ps (mean
# 418.7 ps) after the early-leaf step and the partitions' from about 451 to
# 515 ps (pins near 193 ps, each partition's own tree 258 to 322 ps): 120 ps
# across the levels against 100 ps (runs/top_closure.rst).
proc lag_top_tree {root_net head partitions} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::top_tree_lag_buffer]
  set internal [dict get [partition_internal_mean mlrx_link] slow]
  for {set pass 0} {$pass <= $::top_tree_lag_passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sum 0.0
    set registers 0
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
      if {[catch {mean_arrival [get_full_name $pin] slow} mean]} continue
      set sum [expr {$sum + $mean}]
      incr registers
    }
    set top_mean [expr {$sum / $registers}]
    set pins 0.0
    foreach entry $partitions {
      lassign $entry name pin_name
      set pins [expr {$pins + [mean_arrival $name/$pin_name slow]}]
    }
    set target [expr {$pins / [llength $partitions] + $internal - $::top_register_lead_ps}]
    puts [format "Top tree lag pass %d: top registers at %.1f ps, target %.1f ps at the slow corner" \
      $pass $top_mean $target]
    # Stop at the buffer count that comes nearest the target
    if {$top_mean >= $target || $pass == $::top_tree_lag_passes} break
    if {$pass > 0 && $target - $top_mean < ($top_mean - $previous) / 2.0} break
    set previous $top_mean

    # Move every sink of the root net but the trunk behind one more buffer.
    # The net's name differs from the buffer's: a net and a cell of one name
    # make the final netlist illegal Verilog and its SPEF ambiguous, which
    # stopped sign-off's power and parasitics checks on the routed probe
    # (runs/top_closure.rst).
    set buffer [odb::dbInst_create $block $master top_clk_lag_$pass]
    set output [odb::dbNet_create $block top_clk_lag_${pass}_out]
    $output setSigType CLOCK
    set moved 0
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] eq [$head getName]} continue
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $output
    place_near $buffer [$head getBBox]
    puts "Top tree lag pass $pass: $moved sinks behind [$buffer getName]"
  }
}

# The mean arrival at a partition's registers from its core_clk pin, by
# corner, from the partition's own tree report
proc partition_internal_mean {block} {
  set file build/$block/cts_tree.clock.rpt
  set means {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^core_clk\s+(slow|fast)\s+all\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)$} $line -> corner mean]} {
      dict set means $corner $mean
    }
  }
  close $channel
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      error "$file gives no core_clk mean arrival at the $corner corner"
    }
  }
  return $means
}

# Report the partitions' clock pins against the top's registers
proc report_partition_clocks {partitions internal_mean} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set registers 0
  set sums {slow 0.0 fast 0.0}
  set missing 0
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {[catch {
      set slow [mean_arrival [get_full_name $pin] slow]
      set fast [mean_arrival [get_full_name $pin] fast]
    }]} {
      incr missing
      continue
    }
    dict set sums slow [expr {[dict get $sums slow] + $slow}]
    dict set sums fast [expr {[dict get $sums fast] + $fast}]
    incr registers
  }
  if {$missing} {
    puts "Top registers without a core_clk arrival: $missing"
  }
  foreach corner {slow fast} {
    set mean [expr {[dict get $sums $corner] / $registers}]
    puts [format "Top registers: %d, mean arrival %.1f ps at the %s corner" $registers $mean $corner]
    foreach entry $partitions {
      lassign $entry name pin_name
      set arrival [mean_arrival $name/$pin_name $corner]
      puts [format "  %s/%s at %.1f ps, its registers at about %.1f ps" $name $pin_name $arrival \
        [expr {$arrival + [dict get $internal_mean $corner]}]]
    }
  }
}

# Delay the registers of each leaf net that arrive on average more than the
# tolerance before the mean of all the top's registers, one buffer in each
# pass, until no leaf is that early. The builder clusters the clock gates
# like macros and balances them coarsely, which left the registers behind
# some gates, the AXI4-Stream output stage among them, 50 to 80 ps ahead of
# the mean.
# Where the leaf is a buffer's net of registers alone (leaf_of_net), the
# delay buffer goes in front of that buffer, beside it, and drives nothing
# but its input, so the leaf keeps the drive that the builder and the split
# gave it. In the seventh build the delay buffer drove the leaf's registers
# itself, and the 13 register clock pins over 60 ps of slew at the typical
# corner all sat behind these BUFx4 buffers (run top_signoff_seventh,
# runs/top_closure.rst). Any other leaf, such as a clock gate's registers,
# keeps the buffer in front of its registers, at their centre.
proc balance_early_leaves {corner tolerance_ps master passes} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  for {set pass 0} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min

    # Mean arrival of each register, gathered by leaf net
    set means {}
    set leaves {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
      if {[catch {mean_arrival [get_full_name $pin] $corner} mean]} continue
      lappend means $mean
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm $mean]
    }
    set overall [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set sorted [lsort -real $means]
    set count [llength $sorted]
    puts [format "Leaf balance pass %d: %d registers, mean %.1f ps, 1%% %.1f ps, 99%% %.1f ps, earliest %.1f, latest %.1f at the %s corner" \
      $pass $count $overall [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count * 99 / 100}]] \
      [lindex $sorted 0] [lindex $sorted end] $corner]
    if {$pass == $passes} break

    # Put one buffer in front of each early leaf
    set delayed 0
    set inserted 0
    set ahead 0
    dict for {name entries} $leaves {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      if {$overall - $sum / [llength $entries] <= $tolerance_ps} continue
      set net [$block findNet $name]
      set label [regsub -all {[^A-Za-z0-9_]+} $name _]
      set found [leaf_of_net $net]
      if {$found ne ""} {
        # In front of the leaf's buffer
        set driver [lindex $found 0]
        set input [$driver findITerm A]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_lag${pass}_$label]
        set output [odb::dbNet_create $block clknet_lag${pass}_$label]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $output
        $input disconnect
        $input connect $output
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr ahead
      } else {
        # In front of the registers, at their centre. Placed at the leaf's
        # driver, it left the leaf's wire up to 65 um long and the leaf over
        # the clock slew limit on the probe's global routes
        # (runs/top_closure.rst).
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_lag${pass}_$label]
        set output [odb::dbNet_create $block clknet_lag${pass}_$label]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
          set iterm [lindex $entry 0]
          lassign [$iterm getAvgXY] ok x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation [expr {int($sum_x / [llength $entries])}] [expr {int($sum_y / [llength $entries])}]
        $buffer setPlacementStatus PLACED
      }
      incr delayed [llength $entries]
      incr inserted
    }
    puts "Leaf balance pass $pass: $delayed registers on $inserted leaves delayed by one buffer, $ahead of them in front of the leaf's buffer"
    if {!$inserted} break
  }
}

# Split each leaf net whose registers spread over more than span_um (the
# half-perimeter of their box) in two, with a copy of its buffer, of the same
# cell, for the half of the registers farther along the box's longer side,
# and each buffer at its half's centre. On the probe's global routes 27
# leaves, with 195 register clock pins, had more than the 60 ps of clock slew
# that sign-off allows at the typical corner; those behind the builder's
# buffers spanned 70 to 138 um, behind registers of one clock gate spread
# along the port buffers' strip (runs/top_closure.rst).
proc split_wide_leaves {span_um passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      set found [leaf_of_net $net]
      if {$found eq ""} continue
      lassign $found driver sinks dummies
      if {[llength $sinks] < 2} continue
      set xs [lmap entry $sinks {lindex $entry 0}]
      set ys [lmap entry $sinks {lindex $entry 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$width + $height <= $span_um * $dbu} continue

      set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
      set half [expr {[llength $sorted] / 2}]
      set near [lrange $sorted 0 [expr {$half - 1}]]
      set far [lrange $sorted $half end]
      set name [$driver getName]
      set copy [odb::dbInst_create $block [$driver getMaster] ${name}_split$pass]
      set output [odb::dbNet_create $block [$net getName]_split$pass]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach entry $far {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
      }
      foreach inst [list $driver $copy] group [list $near $far] {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
      }
      incr split
    }
    puts "Leaf split pass $pass: $split leaves wider than $span_um um split in two"
    if {!$split} break
  }
}

# The tree builder's dummy loads (clkload*), which it hangs on a leaf to
# balance it and whose output drives nothing. On the probe of the seventh
# build's flow they sat on eight of the decoded-data buffers' leaves, which
# the split above then passed over at 70 um across, and those leaves had up
# to 80 ps of clock slew at the typical corner on global routes.
proc is_dummy_load {inst} {
  if {![string match clkload* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A leaf net of the tree: driven by a buffer, with no port, and loaded by
# registers' clock pins and the builder's dummy loads alone. Returns the
# driver, the registers' clock pins as {x y iterm} and the dummy loads, or
# nothing for any other net.
proc leaf_of_net {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
      continue
    }
    if {[is_dummy_load $inst]} {
      lappend dummies $inst
      continue
    }
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return ""
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $x $y $iterm]
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [list $driver $sinks $dummies]
}

# Move each leaf buffer that stands more than reach_um (Manhattan) from the
# centre of its registers to that centre, with its dummy loads. On the same
# probe the builder left the buffer of a payload lane's leaf at its clock
# gate, 98 um from its seven registers, at 138 ps of clock slew at the
# typical corner on global routes.
proc centre_leaf_buffers {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    set found [leaf_of_net $net]
    if {$found eq ""} continue
    lassign $found driver sinks dummies
    set xs [lmap entry $sinks {lindex $entry 0}]
    set ys [lmap entry $sinks {lindex $entry 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $reach_um * $dbu} continue
    foreach inst [list $driver {*}$dummies] {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    incr moved
    puts [format "Leaf buffer %s moved %.1f um to its %d registers" [$driver getName] \
      [expr {double($distance) / $dbu}] [llength $xs]]
  }
  puts "Leaf buffers moved to their registers: $moved"
}

# Balance the early leaves as soon as the builder is done, since the SRAMs
# and the partitions then take their places on the tree from its arrivals.
# The step wraps the builder's command, because the tree stage's script
# serves the partition too.
if {[info commands build_clock_tree] eq ""} {
  rename clock_tree_synthesis build_clock_tree
}
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  split_wide_leaves $::leaf_span_um $::leaf_split_passes
  centre_leaf_buffers $::leaf_reach_um
  set_propagated_clock [all_clocks]
  balance_early_leaves slow $::leaf_tolerance $::leaf_delay_buffer $::leaf_passes
}

# The chain regrouping just before this (flow/scan.tcl) joins each chain's
# new first flop to its scan_in port's net, ahead of the port's buffer; move
# such loads behind the buffer (flow/backend_top.tcl).
move_behind_port_buffers [unbuffered_port_loads]
