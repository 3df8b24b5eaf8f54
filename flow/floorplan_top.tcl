# Top floorplan

source flow/common.tcl
source flow/scan.tcl
source flow/pins.tcl

read_physical_views
read_timing_views slow
read_verilog $build/synth.v
link_design $design

# Check the functional constraints on the netlist
read_constraints func
check_constraints func

swap_scan_flops

# Outline
# The die is as wide as the row of partitions and its side strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lmap name $partition_names {$block findInst $name}]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set row_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $channel}]
set die_width [expr {ceil($row_width + 2 * ($core_margin + $side_strip))}]
puts [format "Die %.3f x %.3f um" $die_width $die_height]
if {$die_width * $die_height > $die_area_limit} {
  error [format "die of %.1f um2 over the limit of %.1f um2" [expr {$die_width * $die_height}] $die_area_limit]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Snap a coordinate down to the placement grid of rows and sites
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

# Place the partitions in a row under the north strip
set macro_step [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set x [snap [expr {($core_left + $core_right - $row_width) / 2}] $macro_step]
set y [snap [expr {$core_top - $north_strip - $partition_height}] $row_height]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set box [$inst getBBox]
  puts [format "Partition [$inst getName] at (%.3f, %.3f)" [expr {double([$box xMin]) / $dbu}] $y]
  set x [snap [expr {double([$box xMax]) / $dbu + $channel}] $macro_step]
}

# Place the SRAM row on the south core edge
# Each group is a pair of columns facing each other across a channel, and a
# column holds one bank or a stack of banks.
proc column_width {column} {
  global block dbu
  set widths [lmap name $column {[[$block findInst $name] getMaster] getWidth}]
  return [expr {double([tcl::mathfunc::max {*}$widths]) / $dbu}]
}
set sram_pairs [sram_pairs]
set groups_width [expr {$group_gap * ([llength $sram_pairs] - 1)}]
foreach pair $sram_pairs {
  set groups_width [expr {$groups_width + [column_width [lindex $pair 0]] + $pair_channel + [column_width [lindex $pair 1]]}]
}
set x [snap [expr {($core_left + $core_right - $groups_width) / 2}] $site_width]
foreach pair $sram_pairs {
  foreach column $pair orient {MY R0} {
    set y $core_bottom
    foreach name $column {
      set inst [$block findInst $name]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $stack_gap_rows * $row_height}]
    }
    set x [expr {$x + [column_width $column] + ($orient eq "MY" ? $pair_channel : 0)}]
  }
  set x [snap [expr {$x + $group_gap}] $site_width]
}
puts [format "SRAM row: %.1f um wide" $groups_width]

# Cut the rows under the macros, with a halo, and drop every row that is
# no wider than a channel, so that the channels between the partitions carry
# routing only
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width [expr {$channel + 1}]

# Fence the decoded-data buffers' registers into a strip of the logic band
# Placed by wire length alone, their entries sat in the SRAM channels next to
# the south pins, and their read words ran about 300 um to the partitions'
# dw_ registers (runs/top_route.rst). The strip is sized for the registers
# alone, and their muxes are placed around it.
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set band_bottom [expr {$sram_top + $sram_halo}]
set band_top [expr {double([[[lindex $partitions 0] getBBox] yMin]) / $dbu}]
puts [format "Logic band: %.2f to %.2f um" $band_bottom $band_top]

# Create a fenced region and its group
# The global placer keeps a region's group inside it and every other cell
# out. An inclusive region lets detailed placement put later repair and
# hold buffers there too.
proc fence {name box} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

set registers {}
set register_area 0.0
foreach inst [$block getInsts] {
  if {[string match $band_fence_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
    set master [$inst getMaster]
    set register_area [expr {$register_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {![llength $registers]} {
  error "no register matches $band_fence_registers"
}
set strip_height [expr {$row_height * ceil($register_area / $band_fence_density / $band_fence_width / $row_height)}]
set strip_left [snap [expr {($core_left + $core_right - $band_fence_width) / 2}] $site_width]
set group [fence band_fence [list $strip_left $band_bottom [expr {$strip_left + $band_fence_width}] \
  [expr {$band_bottom + $strip_height}]]]
foreach inst $registers {
  $group addInst $inst
}
puts [format "Band fence: %d registers, %.1f um2, in %.1f x %.2f um" \
  [llength $registers] $register_area $band_fence_width $strip_height]

# Keep each payload pair's muxes in the channel between its two banks
# The pair's read select leaves the row as one word, where the AND-OR of all
# eight banks had sent every bank's word across the row.
set pair_index 0
foreach pair [expr {$fence_pairs ? [lrange $sram_pairs 0 end-1] : {}}] {
  lassign [lmap column $pair {$block findInst [lindex $column 0]}] west east
  set prefix "u_rob.u_payload.g_pair\\\[$pair_index\\\].u_pair/"
  set group [fence pair_channel_$pair_index [list \
    [expr {double([[$west getBBox] xMax]) / $dbu + $sram_halo}] $core_bottom \
    [expr {double([[$east getBBox] xMin]) / $dbu - $sram_halo}] $sram_top]]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no cell of payload pair $pair_index ($prefix) to keep in its channel"
  }
  puts "Pair channel $pair_index: $count cells"
  incr pair_index
}

# Place the pins
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> link
  set box [$inst getBBox]
  set patterns [lmap pattern $link_pins {format $pattern $link $link}]
  place_edge_pins [ordered_ports $patterns] north $north_layers \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
place_edge_pins [ordered_ports $south_pins] south $south_layers \
  $pin_edge_margin [expr {$die_width - $pin_edge_margin}]
place_edge_pins [ordered_ports $east_pins] east $east_layers \
  $pin_edge_margin [expr {$die_height - $pin_edge_margin}]
check_every_port_placed

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer shape} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $shape width] \
    -spacing [dict get $shape spacing] -pitch [dict get $shape pitch] \
    -offset [dict get $shape offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 vias for the deck's via spacing, which pdngen's
# default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 pins with M5 straps across each bank
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join the partitions' M5 pins from the M6 straps that cross them
define_pdn_grid -name partition -macro -cells $hardened_blocks
add_pdn_connect -grid partition -layers {M5 M6}
pdngen
check_supplies
check_macros

# Save and report
write_db $build/floorplan.odb
set channel_file [open $build/floorplan.rpt w]
puts $channel_file [format "die_um %.3f %.3f" $die_width $die_height]
puts $channel_file [format "utilization %.4f" [utilization]]
close $channel_file
puts [format "Floorplan: utilization %.1f%% of the core, macros included" [expr {100 * [utilization]}]]
