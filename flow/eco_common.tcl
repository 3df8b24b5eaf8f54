# Threshold-voltage swaps shared by the ECO steps (flow/eco.tcl and, at the
# top, flow/eco_hold.tcl). The flavours of a cell share its outline and
# pins, so a swap moves no cell and keeps the routing.

# The SLVT flavour of an RVT or LVT master, or "" if there is none
proc fastest_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

# The cell on a timing path whose output stage takes the longest and whose
# master has a faster flavour, or "" if no cell on the path has one
proc slowest_swappable_cell {path} {
  set slowest ""
  set slowest_delay -1.0
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[catch {[sta::sta_to_db_pin $pin] getInst} inst]} {
      set inst NULL
    }
    if {[get_property $pin direction] eq "output" && $inst ne "NULL"
        && [fastest_flavour [$inst getMaster]] ne ""
        && $arrival - $previous_arrival > $slowest_delay} {
      set slowest $inst
      set slowest_delay [expr {$arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
  }
  return $slowest
}
