# Parasitics reading and coverage

# Run a command with its report captured, and stop if it fails. The
# timer's own with_output_to_variable drops errors.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    stop "$command: $result"
  }
  return $text
}

# Read a SPEF with the divider that its header names
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    stop "$spef has no *DIVIDER line"
  }
  note "reading $spef $args"
  sta::set_path_divider $divider
  captured [list read_spef {*}$args $spef]
  sta::set_path_divider /
}

proc has_loads {name} {
  set pin [sta::get_port_pin_error driver $name]
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return [expr {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0}]
}

# Stop on any driver of a loaded net that no parasitics annotate. Tie-off
# ports and the tree builder's dummy loads drive no load, and extraction
# leaves them out.
proc check_annotation {} {
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unparsed parasitic annotation report:\n$annotation"
  }
  set bare {}
  set idle 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[has_loads $name]} {
      lappend bare $name
    } else {
      incr idle
    }
  }
  if {[llength $bare] + $idle != $unannotated + $partial} {
    stop "parasitic annotation lists [expr {[llength $bare] + $idle}] drivers for [expr {$unannotated + $partial}]"
  }
  if {[llength $bare]} {
    stop "[llength $bare] loaded drivers lack parasitics: [lrange $bare 0 20]"
  }
  note "every loaded driver annotated ($idle without loads left out)"
}
