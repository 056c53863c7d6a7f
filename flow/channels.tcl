# Soft blockages in the 60 um gaps between neighbouring banks of a row, over the stretch where
# neither bank has pins. The placer otherwise fills the gaps with logic, and global routing
# overflows at their mouths. The pin groups (port 0 address and control on a bank's west edge,
# port 1 address and select on its east edge) keep their registers beside them.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set pin_clearance 15.0
set min_length 20.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# y extents of a bank's signal pins on its vertical edge at x
proc edge_pins {inst x dbu} {
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x} {
      lappend spans [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  return $spans
}

proc soft_blockage {x1 y1 x2 y2 min_length} {
  if {$y2 - $y1 < $min_length} return
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  utl::info FLW 921 "soft blockage [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2]"
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}

dict for {row insts} $rows {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set west [lindex $insts [expr {$i - 1}]]
    set east [lindex $insts $i]
    set x1 [expr {[[$west getBBox] xMax] / $dbu}]
    set x2 [expr {[[$east getBBox] xMin] / $dbu}]
    set spans [concat [edge_pins $west [[$west getBBox] xMax] $dbu] [edge_pins $east [[$east getBBox] xMin] $dbu]]

    # free stretches between the pin groups
    set low [expr {[[$west getBBox] yMin] / $dbu}]
    foreach span [lsort -real -index 0 $spans] {
      lassign $span pin_low pin_high
      soft_blockage $x1 $low $x2 [expr {$pin_low - $pin_clearance}] $min_length
      set low [expr {max($low, $pin_high + $pin_clearance)}]
    }
    soft_blockage $x1 $low $x2 [expr {[[$west getBBox] yMax] / $dbu}] $min_length
  }
}

# Soft blockages over the port 0 channels, between each bank row and the core's long edge. In run
# full-r3 the placer put lane cells there, whose nets to the centre channel crossed the banks
# (met1 to met4 closed) and left 743 global-route overflows over the south row. The channels carry
# the port 0 buses from the west zone. A soft blockage keeps the global placer out but lets the
# tap step and the legalizer use the rows, which a hard one did not (DPL-0033 on the taps).
set core_ly_um [expr {[[$block getCoreArea] yMin] / $dbu}]
set core_uy_um [expr {[[$block getCoreArea] yMax] / $dbu}]
dict for {row insts} $rows {
  set x1 [tcl::mathfunc::min {*}[lmap inst $insts {expr {[[$inst getBBox] xMin] / $dbu}}]]
  set x2 [tcl::mathfunc::max {*}[lmap inst $insts {expr {[[$inst getBBox] xMax] / $dbu}}]]
  set y1 [expr {[[[lindex $insts 0] getBBox] yMin] / $dbu}]
  set y2 [expr {[[[lindex $insts 0] getBBox] yMax] / $dbu}]
  if {$y1 - $core_ly_um < $core_uy_um - $y2} {
    soft_blockage $x1 $core_ly_um $x2 $y1 0.0
  } else {
    soft_blockage $x1 $y2 $x2 $core_uy_um 0.0
  }
}
