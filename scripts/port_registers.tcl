# Output registers and their pins: for each output port driven by a register (through buffers),
# the register's distance to the pin and the buffers between them, then a count of the registers
# farther than FAR_UM from their pin. The plan puts every output register beside its pin.
# openroad -exit scripts/port_registers.tcl, with ODB in the environment (FAR_UM optional, um)
set far_um 150.0
if {[info exists ::env(FAR_UM)]} { set far_um $::env(FAR_UM) }
# a register lies at most this many buffers behind its port
set max_levels 32

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set registers 0
set far 0
puts [format "%-16s %-44s %9s %8s" port register "dist um" buffers]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set buffers 0
  set register NULL
  for {set level 0} {$level < $max_levels} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[$driver findITerm CLK] ne "NULL"} { set register $driver; break }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} break
    incr buffers
    set net [$input getNet]
  }
  if {$register eq "NULL"} continue
  incr registers
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$register getBBox]
  set dist [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
                 + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
  if {$dist > $far_um} { incr far }
  puts [format "%-16s %-44s %9.1f %8d" [$bterm getName] [$register getName] $dist $buffers]
}
if {$registers == 0} {
  utl::error FLW 958 "no output port is driven by a register in $::env(ODB)"
}
puts "$far of $registers output registers lie more than $far_um um from their pin"
