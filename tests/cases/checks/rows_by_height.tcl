# Fixes the output registers beside their pins with the rows ordered by height alone, as
# flow/port_sites.tcl did up to run full-r9: the guard on a register's distance to its pin
# (FLW-0940) must stop it, since the rows beside the SRAMs are cut into pieces at the same height.
# openroad -exit tests/cases/checks/rows_by_height.tcl, with ODB (a floorplan) and FLOW_DIR_RSMP
read_db $::env(ODB)
source $::env(FLOW_DIR_RSMP)/port_sites.tcl
proc rsmp_ports::row_distance {x y row} {
  return [expr {abs([[$row getBBox] yMin] - $y)}]
}
if {[catch {rsmp_ports::place_registers} message]} {
  puts "FAIL  $message"
  exit 1
}
puts "PASS  every output register fixed near its pin"
