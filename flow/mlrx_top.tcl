# Top level settings

# Synthesis
set design mlrx_top
set rtl_dirs {rtl/common rtl/link rtl/top}
set hardened_blocks {mlrx_link}
set hardened_block_parameters {mlrx_link JOBS}
set uses_srams 1
set abc_delay_target 941

# Constraints
set modes {func shift capture}
set unbudgeted_inputs {
  reg_req reg_write reg_addr* reg_wdata*
  core_rst_n lnk0_rst_n lnk1_rst_n lnk2_rst_n lnk3_rst_n
  lclk0 lclk1 lclk2 lclk3 scan_clk core_clk
}
set unbudgeted_outputs {reg_ack reg_rdata*}

# Floorplan
# The die is as wide as the partitions' row and two side strips, 312 um for
# partitions 68.8 um wide. It was as tall as the plan's first die, 240 um,
# which left the logic band between the SRAM row and the partitions 27.6 um
# tall, and the third build's global route overflowed on the band's
# horizontal layers (runs/top_closure.rst). The die now takes the outline's
# limit in height, 245 um (76,440 um2), and the band gains the 5 um. The
# core margin is a whole number of rows and of M5 tracks, so that the SRAMs
# stand flush with the core edge.
set die_height 245.0
set die_area_limit 76500
set core_margin 2.16
# Each side strip is as narrow as keeps the die at 312 um.
set side_strip 1.2

# Partitions
# Four in a row along the north edge, in link order from the west, under a
# strip of top rows for the north port buffers. The channels between them
# carry routing only.
set partition_names {u_link0 u_link1 u_link2 u_link3}
set north_strip 5.0
set channel 10.0
set max_channel 10.0

# SRAMs
# The row stands on the south core edge. The payload banks pair up in bank
# order, and each pair faces its pins (MY on the west, R0 on the east) across
# a channel that holds the pair's muxes. The descriptor banks form a fifth
# group, two high, at the east end next to the release engine and the
# AXI4-Stream output.
set payload_sram fakeram_256x128
set payload_banks 8
set descriptor_sram fakeram7_256x32
set descriptor_banks 4
set descriptor_stack 2
set pair_channel 15.0
set group_gap 4.0
set sram_halo 1.0
# Stacked banks stand two rows apart. Abutted, each upper descriptor bank's
# rdata[0] pin sat at its foot against the lower bank's M4 obstruction, and
# the probe of the fifth build ended its detailed route with exactly these
# two M4 spacing violations (runs/top_closure.rst).
set stack_gap_rows 2

# The decoded-data buffers' registers are fenced into a strip at the foot of
# the logic band, centred under the partitions' row. With the per-link
# credits' twelve entries a port, 3,872 registers at a density of 0.5 took a
# strip 20.25 um tall, two thirds of the band, and the placer pushed the
# window's record logic into the north strip, 125 um from its registers
# (-579.9 ps after placement, run top_route_eighteenth). At 0.75 the strip is
# about 13.5 um tall again, as it was for the eight-entry buffers.
set band_fence_registers u_dec_in.*
set band_fence_width 140.0
set band_fence_density 0.75
# Fencing each payload pair's muxes into its channel emptied the channels of
# other logic in global placement, and the page chain's registers spread
# until its paths missed by 520 ps after placement (runs/top_closure.rst)
set fence_pairs 0

# Pins
# North pins stand above their partition in the partition's own order. The
# clock pins sit at the middle of the south edge, between the job ports and
# the decoded-data ports that run north over the SRAMs. Both decoded-data
# ports' control pins come before their data buses, because the arriving
# word's tag reaches the port buffers' head pick in the same cycle: on the
# thirteenth build dec1's tag pins stood 75 um east of dec0's and that
# path missed setup by 10.7 ps with about 207 ps of wire (runs/top_closure.rst).
set pin_depth 0.288
set pin_edge_margin 4.0
set north_layers {M5}
set south_layers {M5 M7}
set east_layers {M4 M6}
set link_pins {
  lnk%d_evt_valid lnk%d_evt_ready lnk%d_evt_data*
  lclk%d lnk%d_rst_n
  lnk%d_bmp_valid lnk%d_bmp_ready lnk%d_bmp_last lnk%d_bmp_data*
}
set south_pins {
  scan_in* scan_out*
  job_fft_valid job_fft_ready job_fft_desc*
  job_eq_valid job_eq_ready job_eq_desc*
  job_ldpc_valid job_ldpc_ready job_ldpc_desc*
  test_mode scan_en scan_clk core_clk core_rst_n
  dec0_valid dec0_last dec0_credit* dec0_tag*
  dec1_valid dec1_last dec1_credit* dec1_tag*
  dec0_data* dec1_data*
}
set east_pins {
  m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tkeep* m_axis_tdata*
  reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*
}

# Power grid
# Rails in the top's rows, M5 straps over the SRAMs onto their M4 pins, M6
# straps across the partitions onto their M5 pins, and M7 straps as the
# supply pins. With M5 and M6 straps 10.8 um apart and M7 21.6 um apart the
# first routed top dropped 3.4% against its 1.5% share, worst in the middle
# of the logic band, which draws most of the top's 89 mW through rails
# between straps four times further apart than the partition's
# (runs/top_route.rst). The M5 straps of the core grid fall only on the
# band, the north strip and the SRAM channels, so they take the partition's
# 2.7 um pitch, and M6 and M7 halve theirs.
set rail_width 0.018
set strap_layer M7
set straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.0}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 4.0}
}
set sram_strap_pitch 4.0

# Scan
set scan_chains 10
set first_scan_port 32
set max_chain_length 1500
set chain_band 5.4
set synchronizer_first_stage *.stage1*

# Placement
set routing_layers M2-M7
# The global placer packed the band's middle, where the port buffers'
# strip, the intake, the dispatch and the release engine meet, to the
# target density while the band's ends and the SRAM row's side margins
# stayed light, and the third build's global route overflowed there alone
# (521 overflows at 25% use of all tracks). The target now sits nearer the
# cells' own share of the free area (0.49 before repair). The placer also
# runs routability-driven, but in the fourth build its congestion estimate
# stood at 1.03 and it inflated 0.05% of the cells' area: next to nothing
# (runs/top_closure.rst).
set place_density 0.56
set place_routability_driven 1
set cell_padding 1
# The top's north pins would otherwise drive the partitions' pins straight,
# so every top port gets a buffer. The north ones are placed in the strip
# above the partitions.
set buffer_ports 1
# Slew is repaired to 40% under the limit at placement and on the global
# routes. On the seventh build the extracted slews of pins that stood between
# 180 and 260 ps on the global routes came out up to 1.74 times higher (mean
# 1.1), and 81 of its 97 pins over 320 ps at the slow corner had met the
# 20% margin on the global routes (run top_signoff_seventh). Repaired to
# 192 ps, none of them would have been left (runs/top_closure.rst).
set slew_margin 40
set cap_margin 20
# An input port's buffer stands at its pin. Each south decoded-data port's
# loads, twelve registers of u_dec_in, lie about 86 um north across the SRAM
# row, and in the sixth build the BUFx2 at the pin drove that wire: 159
# register inputs at up to 441 ps of slew against 320 ps at the slow corner
# (254 ps at the buffer), on nets estimated at 26.4 fF and routed at 33.9 fF
# (run top_signoff_sixth, runs/top_closure.rst). Moving that buffer to its
# loads only moves the long wire onto the port's net, which the placement
# repair then buffered at the pin again (scratch probe). So each input port
# whose loads are registers' data inputs, at most port_buffer_fanout of
# them, on average more than port_buffer_reach um from its pin, gets a
# strong buffer at the pin for the crossing and a second buffer at its
# loads' centre for the registers. On a scratch probe that also split the
# ports with logic among their loads, the decoded-data tags' second buffer
# stood far from half its loads and their paths missed setup by 22 ps on
# global routes. The scan inputs are left out: the tree stage restitches
# the chains from their ports (flow/cts_top.tcl).
set port_buffer_reach 40.0
set port_buffer_fanout 16
set port_pin_buffer BUFx6f_ASAP7_75t_L
set port_load_buffer BUFx2_ASAP7_75t_L
set port_split_skip {scan_in*}

# Fences guide the global placement only. Detailed placement crashed in its
# padding check on the fenced top, and without padding it kept 986 repair
# and port buffers out of the fences and failed (runs/top_closure.rst), so
# the top takes the fences off before it legalizes.
proc remove_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# The shared global placement stage runs timing-driven; the top adds the
# routability-driven mode to it
if {$place_routability_driven && [info commands global_placement] ne "" &&
    [info commands global_placement_timing_only] eq ""} {
  rename global_placement global_placement_timing_only
  proc global_placement {args} {
    global_placement_timing_only -routability_driven {*}$args
  }
}

if {[info commands detailed_placement] ne "" && [info commands detailed_placement_in_fences] eq ""} {
  rename detailed_placement detailed_placement_in_fences
  proc detailed_placement {args} {
    remove_fences
    detailed_placement_in_fences {*}$args
  }
}

# Split each far input port buffer (port_buffer_reach above) into a strong
# buffer at the pin and a buffer at the loads. The shared placement stage
# calls buffer_ports; the top wraps it.
proc split_far_port_buffers {reach_um max_fanout pin_master load_master skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_cell [[ord::get_db] findMaster $pin_master]
  set load_cell [[ord::get_db] findMaster $load_master]
  if {$pin_cell eq "NULL" || $load_cell eq "NULL"} {
    error "Port buffers: no master $pin_master or $load_master"
  }
  set split 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[matches_any [$bterm getName] $skip]} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set out [[$buffer findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set loads {}
    set xs {}
    set ys {}
    set registers_only 1
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
        set registers_only 0
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads $iterm
      lappend xs $x
      lappend ys $y
    }
    set count [llength $loads]
    if {!$registers_only || $count == 0 || $count > $max_fanout} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance <= $reach_um * $dbu} continue

    # The strong buffer at the pin drives the crossing to one input
    $buffer swapMaster $pin_cell
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set name [$buffer getName]
    set far [odb::dbInst_create $block $load_cell ${name}_loads]
    set net [odb::dbNet_create $block [$out getName]_loads]
    [$far findITerm A] connect $out
    [$far findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $far setLocation [expr {int($x)}] [expr {int($y)}]
    $far setPlacementStatus PLACED
    incr split
    puts [format "Port buffer %s of %s: %s at the pin, %s at its %d loads %.1f um away" \
      $name [$bterm getName] $pin_master [$far getName] $count [expr {double($distance) / $dbu}]]
  }
  puts "Port buffers split between pin and loads: $split"
}

if {[info commands buffer_ports] ne "" && [info commands buffer_ports_at_pins] eq ""} {
  rename buffer_ports buffer_ports_at_pins
  proc buffer_ports {args} {
    buffer_ports_at_pins {*}$args
    split_far_port_buffers $::port_buffer_reach $::port_buffer_fanout \
      $::port_pin_buffer $::port_load_buffer $::port_split_skip
  }
}
