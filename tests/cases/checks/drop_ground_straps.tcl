# Makes a database whose ground net has lost its met5 straps, as a grid built without them would be.
# openroad -exit tests/cases/checks/drop_ground_straps.tcl, with ODB and OUT in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "GROUND"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "removed $removed met5 shapes from the ground net"
write_db $::env(OUT)
