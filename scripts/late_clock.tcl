# Faulty database for the targets table: one register clocked late

source flow/common.tcl
read_physical_views
read_timing_views slow func
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Pick the first flop whose clock pin has a net
set target ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  puts "late_clock: FAIL: no flop with a clocked CLK pin in $::env(DATABASE)"
  exit 1
}

# Put a chain of delay cells ahead of its clock pin
set location [$target getLocation]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set x [expr {[lindex $location 0] / $microns}]
set y [expr {[lindex $location 1] / $microns}]
set pin "[$target getName]/CLK"
for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name late_clock_$stage -net_name late_clock_net_$stage
}
puts "late_clock: 8 delay cells ahead of $pin"
write_db $::env(OUT)
