# Broken scan netlists for the scan simulation's own test

set fault $::env(FAULT)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the longest chain of the level's own flops
set chains {}
set channel [open $::env(ORDER)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name] && ![string match */scan_in* $name]} {
    dict lappend chains $chain $name
  }
}
close $channel
set chain ""
set members {}
dict for {index names} $chains {
  if {[llength $names] > [llength $members]} {
    set chain $index
    set members $names
  }
}
if {[llength $members] < 3} {
  error "no chain of three flops or more in $::env(ORDER)"
}

# Take its middle flop and the flop after it
set middle [expr {[llength $members] / 2}]
set flop [$block findInst [lindex $members $middle]]
set next [$block findInst [lindex $members [expr {$middle + 1}]]]
if {$flop eq "NULL" || $next eq "NULL"} {
  error "flop [lindex $members $middle] of chain $chain or its successor is not in the database"
}
puts "scan fault: chain $chain, flop [expr {$middle + 1}] of [llength $members]"

# Plant the fault in the middle of the chain
switch $fault {
  cut {
    [$flop findITerm SI] disconnect
    puts "scan fault: SI of [$flop getName] left open"
  }
  bypass {
    # Leave the flop out, so that the chain is one flop shorter
    set source [[$flop findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $source
    puts "scan fault: [$next getName] takes its SI from ahead of [$flop getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

# Write the netlist without taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan fault: wrote $::env(NETLIST)"
