# Scan chain trace and netlist

# Follow each scan_in port of the database through the SI and QN pins of its
# scan flops, and through buffers and inverters, to its scan_out port. A
# hardened block on the way counts with the lengths of its own chains, read
# from the table that this script wrote for it.
set database $::env(DATABASE)
set table_file $::env(CHAINS)
set netlist $::env(NETLIST)

read_db $database
set block [ord::get_db_block]
puts "scan chains: tracing [$block getName] in $database"

# Read the chain table of each hardened block
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach {master file} $::env(BLOCK_CHAINS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} continue
      if {![regexp {^chain (\d+) length (\d+) invert ([01])\M} $line -> port length invert]} {
        error "unparsed line in $file: $line"
      }
      dict set block_chains $master $port [list $length $invert]
    }
    close $channel
    puts "scan chains: [dict size [dict get $block_chains $master]] chains of $master from $file"
  }
}

proc port_index {name prefix} {
  if {[regexp "^${prefix}\\\\?\\\[(\\d+)\\\\?\\\]\$" $name -> index]} {
    return $index
  }
  return -1
}

# Collect the scan loads of a net: SI pins, hardened block scan inputs and
# scan_out ports, seen through buffers and inverters, each with the number
# of inverters passed
proc scan_loads {net inverters} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [port_index [$bterm getName] scan_out] >= 0} {
      lappend loads [list port $bterm $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[port_index $pin scan_in] >= 0} {
        lappend loads [list block $iterm $inverters]
      }
    } elseif {[string match SDFH* $master_name]} {
      if {$pin eq "SI"} {
        lappend loads [list flop $inst $inverters]
      }
    } elseif {[regexp {^(BUF|HB\d|INV)} $master_name -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set step [expr {$kind eq "INV" ? 1 : 0}]
      lappend loads {*}[scan_loads $output [expr {$inverters + $step}]]
    }
  }
  return $loads
}

# Trace one chain from its scan_in port
proc trace_chain {port} {
  global block block_chains
  set index [port_index [$port getName] scan_in]
  set net [$port getNet]
  set length 0
  set inverters 0
  set order {}
  set seen {}
  set last [$port getName]
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index is open after $last"
    }
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      error "chain $index ends after $last at no scan load"
    }
    if {[llength $loads] > 1} {
      error "chain $index forks after $last into [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind object passed
    incr inverters $passed
    switch $kind {
      port {
        set out_index [port_index [$object getName] scan_out]
        if {$out_index != $index} {
          error "chain $index leaves on scan_out\[$out_index\]"
        }
        break
      }
      flop {
        set name [$object getName]
        if {[dict exists $seen $name]} {
          error "chain $index loops back to $name"
        }
        dict set seen $name 1
        lappend order $name
        incr length
        incr inverters
        set net [[$object findITerm QN] getNet]
        set last $name
      }
      block {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set pin_index [port_index [[$object getMTerm] getName] scan_in]
        if {![dict exists $block_chains $master $pin_index]} {
          error "chain $index enters [$inst getName] on scan_in\[$pin_index\], which has no chain table"
        }
        lassign [dict get $block_chains $master $pin_index] block_length block_invert
        incr length $block_length
        incr inverters $block_invert
        lappend order "[$inst getName]/scan_in\[$pin_index\]:$block_length"
        set out [$inst findITerm "scan_out\[$pin_index\]"]
        if {$out eq "NULL"} {
          error "[$inst getName] has no scan_out\[$pin_index\]"
        }
        set net [$out getNet]
        set last "[$inst getName]/scan_out\[$pin_index\]"
      }
    }
  }
  return [list $index $length [expr {$inverters % 2}] $order]
}

# Trace every chain
set chains {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [port_index [$port getName] scan_in] < 0} continue
  lappend chains [trace_chain $port]
}
if {![llength $chains]} {
  error "[$block getName] has no scan_in port"
}
set chains [lsort -integer -index 0 $chains]

# Check that every scan flop is on exactly one chain
set on_chains 0
set flops 0
foreach chain $chains {
  foreach member [lindex $chain 3] {
    if {![string match */scan_in* $member]} {
      incr on_chains
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$on_chains != $flops} {
  error "$on_chains of $flops scan flops are on a chain"
}

# Write the table and the order of each chain
set channel [open $table_file w]
set order_channel [open $table_file.order w]
foreach chain $chains {
  lassign $chain index length invert order
  set line "chain $index length $length invert $invert first [lindex $order 0] last [lindex $order end]"
  puts $channel $line
  puts "scan chains: $line"
  foreach member $order {
    puts $order_channel "$index $member"
  }
}
close $channel
close $order_channel
puts "scan chains: [llength $chains] chains, $flops scan flops of [$block getName], all on a chain"

# Write the netlist without taps and other cells that have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $netlist
puts "scan chains: wrote $netlist"
