# The top's second detailed route: the routing stage's detail step
# (flow/route.tcl) on the database of the hold repair with back-annotated
# margins (flow/route_hold.tcl) in place of the global routing stage's.
# The first detailed route runs flow/route.tcl itself.
if {[info commands read_db_file] eq ""} {
  rename read_db read_db_file
  proc read_db {path} {
    if {[file tail $path] eq "route_global.odb"} {
      set path [file join [file dirname $path] route_global_hold.odb]
      puts "Second detailed route: reading $path"
    }
    read_db_file $path
  }
}
source flow/route.tcl
