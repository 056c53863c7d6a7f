# Holds registers in a block of rows beside a zone edge through global placement: FIRM, so that the
# placer pulls their logic to them; flow/detail_place_start.tcl frees them before legalization.
# Used for the trajectory unit's lane outputs (flow/traj_outputs.tcl) and the crossbar's gather
# registers (flow/xbar_gather.tcl).

source $::env(FLOW_DIR_RSMP)/port_sites.tcl

namespace eval rsmp_hold {
  # registers: dbInst list. side west: the block lies west of edge_um, filled from the edge
  # westward; side east: east of it, filled eastward. Rows nearest (edge_um, centre_y_um) first; a
  # row takes registers up to block_um from the edge, then the next row takes them. Only fixed
  # cells within reach_um of that point are checked for overlap.
  proc place {registers edge_um centre_y_um block_um reach_um side} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edge [expr {int($edge_um * $dbu)}]
    set span [expr {int($block_um * $dbu)}]
    set centre_y [expr {int($centre_y_um * $dbu)}]
    set reach [expr {int($reach_um * $dbu)}]
    set fixed {}
    foreach box [rsmp_ports::fixed_boxes] {
      lassign $box blx bly bux buy
      if {$bux > $edge - $reach && $blx < $edge + $reach && $buy > $centre_y - $reach && $bly < $centre_y + $reach} {
        lappend fixed $box
      }
    }
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs([$row_box yMin] - $centre_y) >= $reach} continue
      if {($side eq "west" && [$row_box xMin] < $edge) || ($side eq "east" && [$row_box xMax] > $edge)} {
        lappend rows $row
      }
    }
    set rows [lsort -command [list rsmp_ports::by_distance $edge $centre_y] $rows]
    set cursor [dict create]
    foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
      set width [[$register getMaster] getWidth]
      set placed 0
      foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
        if {$side eq "west"} {
          if {[$row_box xMin] > $edge - $width} continue
          set x [expr {[$row_box xMin] + (min($edge, [$row_box xMax]) - $width - [$row_box xMin]) / $site * $site}]
          # the row's sites east of its last register are taken: start west of it
          if {[dict exists $cursor $row]} { set x [expr {min($x, [dict get $cursor $row] - $width / $site * $site)}] }
          set step [expr {-$site}]
          set inside {$x >= max($edge - $span, [$row_box xMin])}
        } else {
          if {[$row_box xMax] < $edge + $width} continue
          set x [expr {[$row_box xMin] + (max($edge, [$row_box xMin]) - [$row_box xMin] + $site - 1) / $site * $site}]
          # the row's sites west of its last register's east side are taken: start east of it
          if {[dict exists $cursor $row]} { set x [expr {max($x, [dict get $cursor $row])}] }
          set step $site
          set inside {$x + $width <= min($edge + $span, [$row_box xMax])}
        }
        while $inside {
          if {[rsmp_ports::sites_free $fixed $box $x [expr {$x + $width}]]} {
            $register setOrient [$row getOrient]
            $register setLocation $x [$row_box yMin]
            $register setPlacementStatus FIRM
            lappend fixed [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
            dict set cursor $row [expr {$side eq "west" ? $x : $x + $width}]
            set placed 1
            break
          }
          set x [expr {$x + $step}]
        }
        if {$placed} break
      }
      if {!$placed} {
        utl::error FLW 935 "no site $side of $edge_um um within $block_um um for [$register getName]"
      }
    }
  }

  # registers (cells with a CLK pin) whose names match one of the glob patterns
  proc registers {patterns} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst findITerm CLK] eq "NULL"} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { lappend registers $inst; break }
      }
    }
    return $registers
  }
}
