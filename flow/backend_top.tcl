# Top-level back-end settings

# Clock tree
# The top's registers spread over 300 um and sit behind 279 clock gates. The
# stock tree through its LVT buffers reached 594 ps at the slow corner, with
# a 133 ps spread of the registers' mean arrivals. SLVT buffers and
# balanced gate levels gave 513 ps and 98 ps in a trial build
# (runs/top_cts.rst). The SRAMs and the partitions come off the root net for
# the build (flow/cts_top.tcl).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set tree_root_buffer BUFx12_ASAP7_75t_SL
# Build the tree without non-default rules. In a trial global route the
# router spent its overflow passes taking the double-spaced rule off the
# tree's 596 root nets one at a time.
# The builder puts the 279 clock gates on a tree of their own and clusters
# them like macros, four to a cluster up to 235 um across, and then delays
# the ungated registers' tree by five buffers (about 100 ps) to match. A
# trial with clusters of twelve at most 40 um across came out later and
# more spread (runs/top_closure.rst), so the builder's own clustering
# stays.
set tree_options {-apply_ndr none}
# Route the top's clock on M5 to M7. The tree stage balances and repairs on
# clock wires estimated at M5's resistance, and on the third build's global
# routes the long nets of the clock gates' tree ran mostly on M4 through the
# band's congested middle and arrived up to 153 ps later than estimated
# (runs/top_closure.rst). M4 was also the most overflowed layer there.
set clock_layers M5-M7
# After the builder, each leaf net whose registers arrive on average more
# than 20 ps before the mean of all the top's registers gets a buffer in
# front of them, in up to six passes (flow/cts_top.tcl). Right after the
# builder the registers spread from 382.7 to 471.9 ps at the slow corner; a
# trial with these settings brought them to 415.4 to 474.4 ps, 424 to 467 ps
# for 98 in 100 of them (runs/top_closure.rst).
# The delay buffer is a BUFx4: on the probe's global routes the BUFx2 delay
# buffers left 12 of the 27 leaves over 60 ps of clock slew at the typical
# corner (runs/top_closure.rst).
set leaf_tolerance 20
set leaf_delay_buffer BUFx4_ASAP7_75t_SL
set leaf_passes 6
# Before that step, every leaf whose registers spread over more than 60 um
# (half-perimeter) is split in two, in up to three passes; on the probe's
# global routes every builder leaf over 60 ps of clock slew at the typical
# corner spanned 70 um or more.
set leaf_span_um 60
set leaf_split_passes 3
# Then each leaf's buffer more than leaf_reach_um from the centre of its
# registers moves to it (flow/cts_top.tcl).
set leaf_reach_um 20
set sram_clock_lead 30
set sram_clock_reach 60
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_buffer_delay 20
set partition_clock_buffer BUFx12_ASAP7_75t_SL
# Once the trunk is built, the top's own tree goes behind delay buffers at
# the root until the top's registers sit on average 25 ps ahead of the
# partitions' registers at the slow corner (flow/cts_top.tcl). With a
# partition's registers 258 to 322 ps behind its pin and the top's spread
# about 23 ps before and 43 ps after their mean, this puts both levels
# within about 75 ps on estimated wires.
set top_tree_lag_buffer BUFx4_ASAP7_75t_SL
set top_tree_lag_passes 8
set top_register_lead_ps 25
set root_clock_net clk

# Routing
# Run the detailed route to the same limit as the partition's. The first
# pass stopped after four passes with 167 violations left.
set detail_iterations 19

# The payload banks' read words cross the SRAM row, where only M6 runs
# across, and a trial global route with one AND-OR over all banks
# overflowed there (5,900 overflows, most on M4 and M6 over payload banks
# 3 to 7). Each pair now selects its own word. Give M4 and M6 more of their
# tracks, and let the global route end with overflow so that its map can be
# read; the detailed route is started only from a route without overflow.
# The fourth build's global route kept 270 overflows, 252 of them on M6 at
# a 10% adjustment, while 2-D congestion stood at 13 in the pair channel's
# mouth under the band's middle and M6 was 29% used: the router itself
# proposed taking M6's adjustment to 0. A probe on the same tree-stage
# database with M6 at 0 ended its passes with no overflow on any layer, 5%
# less wire, and setup -137.0 ps before repair against -199.5 ps
# (runs/top_closure.rst). Only the global route stage reads this setting.
set layer_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.0 M7 0.25}
set congestion_iterations 15
set allow_congestion 1
# The hold repair on global routes keeps the shared flow's 10 ps margin.
# A 25 ps margin on the fifth build (top_route_fifth) found 11,624
# endpoints under it, ran over two hours and added 10,182 hold buffers (13,090
# in all, 1,334.5 um2, 12.6% of the cell area against the 10% budget); the
# reroute of what moved ended with congestion, and setup fell from -56.9 to
# -136.9 ps at the slow corner (runs/top_closure.rst). The routed probe's
# hold misses came from registers clocked late, not from the data wires, so
# the routed top is repaired by the ECO stage (flow/eco_hold_route.tcl).

# Input ports whose net meets a cell beside the port's own buffer. The
# tree stage restitches the scan chains from each scan_in port's net
# (flow/scan.tcl), so a chain whose first flop changed took its new first
# flop onto the port's net, ahead of the port's buffer (scan_in[38] in the
# sixth build, run top_signoff_sixth, over the slew limit). The tree stage
# (flow/cts_top.tcl) and the ECO's repair step move those loads behind the
# buffer: the scan inputs of a port net that has one buffer among its loads.
proc unbuffered_port_loads {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set buffer ""
    set others {}
    set buffers 0
    set scan_only 1
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
        incr buffers
      } else {
        lappend others $iterm
        if {[[$iterm getMTerm] getName] ne "SI"} {
          set scan_only 0
        }
      }
    }
    if {$buffers == 1 && $scan_only && [llength $others] > 0} {
      lappend found [list $bterm $buffer $others]
    }
  }
  return $found
}
proc move_behind_port_buffers {found} {
  foreach item $found {
    lassign $item bterm buffer others
    set out ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "" || $out eq "NULL"} {
      error "Port buffers: the buffer [$buffer getName] of [$bterm getName] drives no net"
    }
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $out
      puts "Port buffers: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$bterm getName] behind [$buffer getName]"
    }
  }
}

# Three more repairs after the global routing stage's setup and hold repair
# and its incremental reroute, each followed by its own legalization and
# reroute. On the seventh build's route_global database, written after
# that reroute, 16 pins stood over the 320 ps limit on the global routes
# themselves (worst cfg_wdata[6] at 711 ps, behind a placement buffer left
# driving two registers 128 um away), and a repair_design run on it found 29
# violations and fixed them with 36 buffers. On the ninth build, after one
# such repair, a third found 24 violations (40 buffers) and left none on the
# global routes (probe top_probe_repair3), and the routed top kept 7 pins
# over the limit at the slow corner (run top_signoff_ninth). Each reroute
# also moves hold: the ninth build left the global routing stage at -9.6 ps
# (slow) and -5.9 ps (fast) after its first hold repair had reached its
# 10 ps margin. The second pass therefore repairs hold as well, with the
# registers that capture from the partitions' outputs held to
# partition_hold_margin: on the ninth build those paths read 11.4 ps and
# more at the fast corner on the saved global routes and down to -7.7 ps
# on the extracted routes (run top_signoff_ninth; 17 to 19 ps lost on the
# five that missed, 26.6 ps at most), all from u_link0 (runs/top_closure.rst).
# 183 of the 940 such paths stood under 30 ps there. The margin is a
# clock uncertainty on those registers' clock pins in the routing session
# alone. This hold repair keeps route_hold_setup_margin of setup slack: a
# first run of it with the shared repair's margin of 0 (top_route_tenth_a,
# stopped in its detailed route) inserted 745 hold buffers, and the reroute
# after it left setup at -19.0 ps against +11.3 ps on the ninth build: a
# hold buffer on one branch of a six-load net on the worst path took that
# net from 21.0 to 34.0 fF and its load's input slew from 138 to 227 ps.
# With that margin the tenth build still left the global routing stage at
# -10.8 ps, its worst path through a delay cell of the slowest flavour that
# this hold repair had put before a 14.9 fF net, at 350 ps of slew (run
# top_route_tenth). A third pass therefore repairs slew and capacitance
# once more after the hold repair's reroute, on the hold buffers' nets
# among others. The shared routing stage ends its repair with
# "global_route -end_incremental"; the top wraps that call.
set route_repair_passes 3
set route_hold_pass 2
set partition_hold_margin 30
set route_hold_setup_margin 30
if {[info commands global_route] ne "" && [info commands global_route_once] eq ""} {
  rename global_route global_route_once
  proc global_route {args} {
    global_route_once {*}$args
    if {"-end_incremental" ni $args || [info exists ::route_repairs_done]} {
      return
    }
    set ::route_repairs_done 1
    for {set pass 1} {$pass <= $::route_repair_passes} {incr pass} {
      estimate_parasitics -global_routing
      puts "Repair pass $pass after the incremental reroute"
      repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
      if {$pass == $::route_hold_pass} {
        set pins [partition_capture_clock_pins]
        set_clock_uncertainty -hold $::partition_hold_margin \
          [get_pins [lmap pin $pins {string map {\\ ""} $pin}]]
        puts "Hold margin of $::partition_hold_margin ps at [llength $pins] registers that capture from the partitions"
        set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin $::hold_margin -setup_margin $::route_hold_setup_margin \
          -max_buffer_percent 20 -verbose
        set_dont_use $delay_cells
      }
      global_route_once -start_incremental
      detailed_placement
      global_route_once {*}$args
    }
  }
}

# The setup repair on the global routes works to a 50 ps margin at the top
# in place of the shared 10 ps. On the eighth build that repair reached its
# 10 ps, the hold repair and the second slew repair after it left -4.7 ps on
# the global routes, and the extracted routes then read -66.8 ps before the
# ECO (-18.2 and -101.6 ps on the seventh build), whose swaps gained 37 ps
# before no cell was left to swap on the worst path, a clock gate's enable
# (runs/top_closure.rst). The shared routing stage passes its margin to
# repair_timing; the top wraps that call in the global routing stage alone.
set top_route_setup_margin 50
if {[info commands repair_timing] ne "" && [info commands repair_timing_shared] eq ""} {
  rename repair_timing repair_timing_shared
  proc repair_timing {args} {
    set at [lsearch -exact $args -setup_margin]
    if {"-setup" in $args && $at >= 0 && [info exists ::env(STEP)] && $::env(STEP) eq "global"} {
      lset args [expr {$at + 1}] $::top_route_setup_margin
      puts "Setup repair on the global routes to the top's margin of $::top_route_setup_margin ps"
    }
    repair_timing_shared {*}$args
  }
}

# The top's registers that capture from the partitions' outputs, as the
# clock pins of those registers: every register reached from a partition's
# output pins through logic alone
proc partition_capture_clock_pins {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  set pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        foreach clock [$inst getITerms] {
          if {[[$clock getMTerm] getSigType] eq "CLOCK"} {
            dict set pins "[$inst getName]/[[$clock getMTerm] getName]" 1
          }
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $pins]
}
