# Synthesis

yosys -import
source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set build build/$level
file mkdir $build

# Read the kit cells and macros as black boxes
foreach lib [concat [cell_libs slow] $sram_libs] {
  read_liberty -lib $lib
}

# Read the RTL
set sources {}
foreach dir $rtl_dirs {
  lappend sources {*}[lsort [glob $dir/*.sv]]
}

# Read each module marked keep_hierarchy on its own first
# The front end inlines every instance and drops the mark, but it instantiates
# a module that is already in the design, so the mark then reaches flatten.
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {[regexp {\(\*\s*keep_hierarchy\s*\*\)\s*module\s+(\w+)} $text -> module]} {
    puts "Keeping $module whole"
    read_slang --top $module --ignore-assertions $source
    set sources [lsearch -all -inline -not -exact $sources $source]
  }
}

set slang_args [list --top $design --ignore-assertions]
foreach module $hardened_blocks {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(JOBS)] && $::env(JOBS) ne ""} {
  puts "Overriding JOBS = $::env(JOBS) for sizing"
  lappend slang_args -G JOBS=$::env(JOBS)
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# Keep the register copy that the RTL makes to share out a fanout
# (head_copy in port 1's buffer, mlrx_dec_buffer.sv) apart from the
# register it copies (head_entry), which the generic passes would otherwise
# merge. The count, the copy and each buffer's head_entry, stops synthesis
# if the RTL's registers change.
synth -top $design -flatten -noabc -run :coarse
yosys proc
set copy_cells {w:*head_copy* w:*head_entry* %u %ci1:+[Q] t:$dff %i}
yosys select -assert-count [expr {$level eq "mlrx_top" ? 3 : 0}] {*}$copy_cells
setattr -set keep 1 {*}$copy_cells

# Run the generic passes, flat within this level
synth -top $design -flatten -noabc -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Name each flop after its output, so that paths and proofs read by register
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to plain QN flops, which the floorplan swaps for their scan twins
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_libs [lsearch -all -inline [cell_libs slow] *SEQ_[lindex $vt_flavours 0]VT*]
dfflibmap -liberty {*}$flop_libs {*}$dont_use_args
opt

# Map the logic for delay over all three flavours
setundef -zero
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set lib_args {}
foreach lib [cell_libs slow] {
  lappend lib_args -liberty $lib
}
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $abc_delay_target

# Clean up and tie constants
splitnets
opt_clean -purge

# Drop the default parameters that the front end copies onto each instance
# of a hardened block, which is built with them already
foreach {module parameters} $hardened_block_parameters {
  foreach parameter $parameters {
    setparam -unset $parameter t:$module
  }
}
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report the cell count and flavours
set stat_args {}
foreach lib [concat [cell_libs slow] $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Count standard cells, flops and flavours
set counts [dict create cells 0 flops 0 L 0 R 0 SL 0]
set channel [open $build/synth_stat.txt]
foreach line [split [read $channel] \n] {
  # Count the roll-up alone when a module is kept whole
  if {[string match {*=== design hierarchy ===*} $line]} {
    set counts [dict create cells 0 flops 0 L 0 R 0 SL 0]
  }
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell flavour]} continue
  dict incr counts cells $count
  dict incr counts $flavour $count
  if {[string match DFF* $cell]} {
    dict incr counts flops $count
  }
}
close $channel
set cells [dict get $counts cells]
set channel [open $build/synth_cells.rpt w]
puts $channel "$design: $cells cells, [dict get $counts flops] flops"
foreach flavour {L R SL} {
  puts $channel [format "  %-2s %6d cells, %4.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / max($cells, 1)}]]
}
close $channel
