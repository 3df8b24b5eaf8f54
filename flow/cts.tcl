# Clock tree synthesis and timing repair

source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl

# The tree and the functional repair come first. A second session then
# repairs hold in the test modes on the saved tree.
set step $::env(STEP)
set mode [expr {$step eq "tree" ? "func" : "capture"}]

read_physical_views
read_corner_views [expr {$mode eq "func" ? "func" : "test"}]
read_db $build/[expr {$step eq "tree" ? "place" : "cts_tree"}].odb
set_backend_rc
set_dont_use $placement_dont_use

# Build the tree
if {$step eq "tree"} {
  # Regroup the scan chains by clock gate. In chains stitched by place
  # alone, three in four shift hops crossed between clock gates, and those
  # hops took most of the hold buffers.
  if {$group_scan} {
    group_scan_chains
  }

  read_constraints func
  if {$level eq "mlrx_top"} {
    source flow/cts_top.tcl
    set blocks [detach_block_clock_pins $root_clock_net]
  }
  clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -repair_clock_nets {*}$tree_options

  # Clock the link clock mux early again. The functional mode stops core_clk
  # there, so the builder sees no tree behind it and delays it to the core
  # registers, which put the link tree 400 ps behind the core tree in the
  # test modes.
  foreach pin $early_clock_pins {
    unchain_clock_pin $pin
  }
  foreach {pin port} $port_clock_pins {
    hang_clock_pin $pin $port
  }

  # Balance the ungated registers of each named root against its gated ones
  set_propagated_clock [all_clocks]
  foreach root $balanced_roots {
    balance_register_branch $root $balance_buffer slow
  }

  # Hang the top's SRAMs on the register tree and its partitions on a trunk
  if {$level eq "mlrx_top"} {
    estimate_parasitics -placement
    set srams {}
    set partitions {}
    foreach entry $blocks {
      set master [[[ord::get_db_block] findInst [lindex $entry 0]] getMaster]
      if {[$master getName] in $hardened_blocks} {
        lappend partitions $entry
      } else {
        lappend srams $entry
      }
    }
    hang_srams $srams $sram_clock_lead $sram_clock_reach
    build_partition_trunk $root_clock_net $partitions $partition_clock_buffer
  }
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
}

# Read the constraints on the built tree, so that the port budgets count
# from its mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Leave the scan enable free, so that the scan paths get hold repair in every
# mode. In capture mode this also times the shift paths.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree $build/cts_$step.clock.rpt $tree_groups

# Repair setup and hold at both corners
if {$step eq "tree"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
repair_hold $hold_margin
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

# Check and save
global_connect
set_case_analysis 0 [get_ports scan_en]
check_supplies
estimate_parasitics -placement
report_stage cts_$step
report_clock_tree $build/cts_$step.clock.rpt $tree_groups
if {$level eq "mlrx_top" && $step eq "tree"} {
  report_partition_clocks $partitions [partition_internal_mean mlrx_link]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/cts_$step.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $build/cts_$step.paths.rpt
write_db $build/[expr {$step eq "tree" ? "cts_tree" : "cts"}].odb
