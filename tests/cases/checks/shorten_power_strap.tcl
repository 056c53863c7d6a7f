# Makes a database in which one met5 strap of the power net stops 100 um short of the east edge.
# openroad -exit tests/cases/checks/shorten_power_strap.tcl, with ODB and OUT in the environment
set cut_um 100

read_db $::env(ODB)
set block [ord::get_db_block]
set cut [expr {$cut_um * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [expr {[$box xMax] - $cut}] [$box yMax]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$corners STRIPE
      puts "[$net getName]: met5 strap at y = [lindex $corners 1] now ends at x = [lindex $corners 2]"
      write_db $::env(OUT)
      exit
    }
  }
}
puts "no met5 strap on a power net"
exit 1
