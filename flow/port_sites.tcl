# Registers beside their port pins: the search for a free site in the row of a pin, shared by
# flow/port_registers.tcl (outputs, before global placement) and flow/input_registers.tcl (ingest
# inputs, before the tree).

namespace eval rsmp_ports {
  # gap between the register and the core edge, um
  variable edge_gap_um 4.0
  # farthest a register may be fixed from its pin (across plus along), um: the input registers sit
  # 12 um further in than the output ones, and a crowded row can push a register some sites on
  variable max_pin_distance_um 150.0

  proc sites_free {fixed row_box lx ux} {
    foreach box $fixed {
      lassign $box blx bly bux buy
      if {$bux > $lx && $blx < $ux && $buy > [lindex $row_box 1] && $bly < [lindex $row_box 3]} {
        return 0
      }
    }
    return 1
  }

  # boxes of the fixed cells (firm and locked ones too), which a moved register must not overlap
  proc fixed_boxes {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $fixed
  }

  proc place_registers {} {
    set block [ord::get_db_block]
    set fixed [fixed_boxes]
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
      set fixed [beside_pin $bterm $register $fixed 0.0]
      incr moved
    }
    utl::info FLW 972 "$moved output registers fixed beside their pins"
  }

  # Fixes a register (FIRM) on the nearest free site in the row of a port's pin, offset_um further
  # from the edge than the gap; returns the fixed boxes with the register's added.
  proc beside_pin {bterm register fixed offset_um} {
    variable edge_gap_um
    variable max_pin_distance_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {[$pin xMin] > ([$core xMin] + [$core xMax]) / 2}]
    set width [[$register getMaster] getWidth]
    set placed 0
    foreach row [lsort -command [list rsmp_ports::by_distance $pin_x $pin_y] [$block getRows]] {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set step [expr {$east ? -$site : $site}]
      set gap [expr {int(($edge_gap_um + $offset_um) * $dbu / $site) * $site}]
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
    # the register must end up near its pin, whatever the rows look like
    lassign [$register getLocation] reg_x reg_y
    set distance_um [expr {(abs($reg_x - $pin_x) + abs($reg_y - $pin_y)) / double($dbu)}]
    if {$distance_um > $max_pin_distance_um} {
      utl::error FLW 940 "[$register getName] fixed [format %.1f $distance_um] um from [$bterm getName], more than $max_pin_distance_um um"
    }
    return $fixed
  }

  # Rows by their distance to the pin, across and along. The rows beside the SRAM rows are cut at
  # the macros' halos into pieces at the same height: ordered by height alone, the west piece came
  # first, and 72 of the 101 egress registers, whose pins are on the east edge at the SRAMs'
  # height, went to its east end at x = 676 um, 4.3 mm from their pins (run full-r9, r13's
  # placement; output setup -1.200 ns on egr_tdata[24] in r21).
  proc row_distance {x y row} {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    return [expr {abs([$box yMin] - $y) + $dx}]
  }
  proc by_distance {x y a b} {
    set da [row_distance $x $y $a]
    set db [row_distance $x $y $b]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
  }
}

