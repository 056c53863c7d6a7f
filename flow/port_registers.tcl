# Every output port comes straight from a register beside its pin (the plan's port budgets). The
# placer left the egr_tvalid register, whose clock is the free-running branch, beside the stop
# controller 4.4 mm from its pin. Each register that drives an output port directly is fixed on a
# legal site in the row of its pin, as near the pin as the taps allow.

namespace eval rsmp_ports {
  # gap between the register and the core edge, um
  variable edge_gap_um 4.0

  proc sites_free {fixed row_box lx ux} {
    foreach box $fixed {
      lassign $box blx bly bux buy
      if {$bux > $lx && $blx < $ux && $buy > [lindex $row_box 1] && $bly < [lindex $row_box 3]} {
        return 0
      }
    }
    return 1
  }

  proc place_registers {} {
    variable edge_gap_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set fixed {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set moved 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set register NULL
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
          set register [$iterm getInst]
        }
      }
      if {$register eq "NULL"} {
        continue
      }
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set east [expr {[$pin xMin] > ([$core xMin] + [$core xMax]) / 2}]
      set width [[$register getMaster] getWidth]
      set placed 0
      foreach row [lsort -command [list rsmp_ports::by_distance $pin_y] [$block getRows]] {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set step [expr {$east ? -$site : $site}]
        set gap [expr {int($edge_gap_um * $dbu / $site) * $site}]
        set x [expr {$east ? [$row_box xMax] - $gap - $width : [$row_box xMin] + $gap}]
        for {set tries 0} {$tries < 200} {incr tries} {
          set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
          if {[sites_free $fixed $box $x [expr {$x + $width}]]} {
            $register setOrient [$row getOrient]
            $register setLocation $x [$row_box yMin]
            $register setPlacementStatus FIRM
            lappend fixed [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
            set placed 1
            break
          }
          set x [expr {$x + $step}]
        }
        if {$placed} {
          break
        }
      }
      if {!$placed} {
        utl::error FLW 971 "no site beside [$bterm getName] for [$register getName]"
      }
      incr moved
    }
    utl::info FLW 972 "$moved output registers fixed beside their pins"
  }

  proc by_distance {y a b} {
    set da [expr {abs([[$a getBBox] yMin] - $y)}]
    set db [expr {abs([[$b getBBox] yMin] - $y)}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
  }
}

rsmp_ports::place_registers
