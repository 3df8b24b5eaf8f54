# Scan flop swap and chain stitching

# Replace each plain QN flop by the scan flop of the same drive and flavour,
# with its scan enable on the scan_en port. The kit's scan flops have only QN,
# like the flops they replace. SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  set left [llength [get_cells -quiet -filter {ref_name =~ DFF*}]]
  if {$left} {
    error "$left flops have no scan twin"
  }
  puts "Scan swap: $count flops"
}

# Split the scan flops into chains of one clock domain each, in proportion
# to the domains' sizes, and stitch each chain along a snake through its
# flops' places, from scan_in to scan_out.
proc stitch_scan_chains {} {
  global scan_chains max_chain_length chain_band
  set block [ord::get_db_block]
  set band_height [expr {round($chain_band * [$block getDbUnitsPerMicron])}]

  # Collect the flops of each clock domain
  set domains {}
  set total 0
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      if {[string match SDFH* [get_property $cell ref_name]]} {
        lappend flops [sta::sta_to_db_inst $cell]
      }
    }
    if {![llength $flops]} continue
    dict set domains [get_name $clock] $flops
    incr total [llength $flops]
  }

  # Give each domain its share of the chains
  set shares {}
  set given 0
  dict for {clock flops} $domains {
    set share [expr {max(1, round(double($scan_chains) * [llength $flops] / $total))}]
    dict set shares $clock $share
    incr given $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
    [dict map {clock flops} $domains {llength $flops}]] 0]
  dict incr shares $largest [expr {$scan_chains - $given}]

  # Order each domain's flops in a snake of horizontal bands and cut it
  set chain 0
  dict for {clock flops} $domains {
    set share [dict get $shares $clock]
    set placed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend placed [list $band $key $flop]
    }
    set order [lmap item [lsort -command compare_snake $placed] {lindex $item 2}]
    set count [llength $order]
    for {set part 0} {$part < $share} {incr part} {
      set members [lrange $order [expr {$part * $count / $share}] \
        [expr {($part + 1) * $count / $share - 1}]]
      if {[llength $members] > $max_chain_length} {
        error "$clock needs chains of [llength $members] flops, over $max_chain_length"
      }
      stitch_chain $chain [avoid_synchronizer_end $members]
      puts "Scan chain $chain: [llength $members] flops on $clock"
      incr chain
    }
  }
}

proc compare_snake {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# A chain must not end on a synchronizer's first stage: move such a flop
# one place back.
proc avoid_synchronizer_end {members} {
  global synchronizer_first_stage
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $synchronizer_first_stage [[lindex $members $index] getName]]} break
  }
  if {$index == $last} {
    return $members
  }
  set keep [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $keep]]
}

proc stitch_chain {chain members} {
  global first_scan_port
  set block [ord::get_db_block]
  set port_index [expr {$first_scan_port + $chain}]
  set source [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # Move scan_out from its tie to the last flop, and drop a tie left idle
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $source
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
}

# Reorder each stitched chain so that the flops of one clock gate follow
# each other, and a shift hop crosses between clock subtrees only once for
# each gate. Each gate's flops keep their order along the snake, and the
# gates follow in the order of their first flop, except that the gate of
# the last flop comes last. The chain keeps its flops and its last flop, so
# that its length, its scan_out port and the synchronizer rule are
# unchanged.
proc group_scan_chains {} {
  global scan_chains first_scan_port
  set block [ord::get_db_block]
  set hops 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$first_scan_port + $chain}]
    set members [chain_members $port_index]

    # Group the flops by clock gate, the last flop's gate last
    set groups {}
    foreach flop $members {
      dict lappend groups [clock_gate_of $flop] $flop
    }
    set last_gate [clock_gate_of [lindex $members end]]
    set last_group [dict get $groups $last_gate]
    dict unset groups $last_gate
    dict set groups $last_gate $last_group
    set order [concat {*}[dict values $groups]]

    # Restitch the SI pins in the new order
    set source [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach flop $order {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $source} {
        $pin disconnect
        $pin connect $source
      }
      set source [[$flop findITerm QN] getNet]
    }
    incr hops [expr {[dict size $groups] - 1}]
    puts "Scan chain $chain: [llength $order] flops under [dict size $groups] clock gates"
  }
  puts "Scan chains: $hops hops between clock gates"
}

# The scan flops of one chain from its scan_in port to its scan_out port,
# traced back from scan_out through buffers
proc chain_members {port_index} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm "scan_out\[$port_index\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {$net ne [[$block findBTerm "scan_in\[$port_index\]"] getNet]} {
        error "scan chain $port_index starts at [$net getName], not at its scan_in port"
      }
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set members [linsert $members 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan chain $port_index passes [$driver getName] ($master)"
    }
  }
  return $members
}

# The clock gate, clock mux or clock port at the head of a flop's clock
# branch, through any clock buffers
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
}
