# Pin placement

# Expand port patterns in the order given, each bus from bit 0 up
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set keyed {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if {![regexp {\[(\d+)\]$} $name -> index]} {
        set index 0
      }
      lappend keyed [list $index $name]
    }
    lappend ports {*}[lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  }
  return $ports
}

# Spread pins evenly from start to end along one die edge, in order, on the
# tracks of the given layers in turn
proc place_edge_pins {ports edge layers start end} {
  global pin_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($end - $start) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set origin [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]]}
      south {set location [list $along [expr {$pin_depth / 2}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu - $pin_depth / 2}] $along]}
      west {set location [list [expr {$pin_depth / 2}] $along]}
    }
    set size [expr {$edge in {north south} ? [list $width $pin_depth] : [list $pin_depth $width]}]
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts "Pins: [llength $ports] on the $edge edge, every [format %.3f $step] um"
}

# Stop on a port that has no pin
proc check_every_port_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports have no pin: [lrange $missing 0 20]"
  }
}
