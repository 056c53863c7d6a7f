# The trajectory unit's lane outputs held in the west zone through global placement (the plan's
# floorplan: the trajectory unit in the west zone, x < 700 um; the crossbar and lanes in the east
# zone). The lane phases and fractions (u_traj/lane_theta, u_traj/lane_mu) are registered in the
# trajectory unit and go, with no logic, into the crossbar's registers. Left free, the placer pulled
# them east with the lanes, and lane 3's phase adder (45 levels) with them: in placement trial e1 its
# gates lay from x = 717 to 4,156 um and core_clk missed by 2.58 ns after placement. Held here, the
# adder stays beside its inputs and the long wire falls in the register-to-register hop, which has a
# whole core_clk period. They become movable again before legalization (flow/detail_place_start.tcl).

source $::env(FLOW_DIR_RSMP)/port_sites.tcl

namespace eval rsmp_traj_outputs {
  # the block's east edge and centre height, um: the west zone's east edge at the centre channel
  # (between the SRAM rows, y = 490.7 to 778.0 um)
  variable east_um 690.0
  variable centre_y_um 634.0
  # the block's width, um: a row takes registers up to this far west of the east edge, then the
  # next row nearest the centre height takes them
  variable block_width_um 160.0
  # the search stays within this distance of the block's corner, um
  variable reach_um 400.0
  variable patterns {u_traj/lane_theta* u_traj/lane_mu*}

  proc hold {} {
    variable east_um
    variable centre_y_um
    variable patterns
    variable reach_um
    variable block_width_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set east [expr {int($east_um * $dbu)}]
    set west [expr {$east - int($block_width_um * $dbu)}]
    set centre_y [expr {int($centre_y_um * $dbu)}]
    # only the fixed cells near the block: every candidate site is checked against this list
    set reach [expr {int($reach_um * $dbu)}]
    set fixed {}
    foreach box [rsmp_ports::fixed_boxes] {
      lassign $box blx bly bux buy
      if {$bux > $east - $reach && $blx < $east && $buy > $centre_y - $reach && $bly < $centre_y + $reach} {
        lappend fixed $box
      }
    }
    set registers {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL"} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { lappend registers $inst; break }
      }
    }
    if {[llength $registers] == 0} {
      utl::error FLW 934 "no register matches $patterns"
    }
    set cursor [dict create]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs([$row_box yMin] - $centre_y) < $reach && [$row_box xMin] < $east} { lappend rows $row }
    }
    set rows [lsort -command [list rsmp_ports::by_distance $east $centre_y] $rows]
    foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
      set width [[$register getMaster] getWidth]
      set placed 0
      foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {[$row_box xMin] > $east - $width} continue
        set x [expr {[$row_box xMin] + (min($east, [$row_box xMax]) - $width - [$row_box xMin]) / $site * $site}]
        # the row's sites east of its last register are taken: start west of it
        if {[dict exists $cursor $row]} { set x [expr {min($x, [dict get $cursor $row] - $width / $site * $site)}] }
        set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
        while {$x >= max($west, [$row_box xMin])} {
          if {[rsmp_ports::sites_free $fixed $box $x [expr {$x + $width}]]} {
            $register setOrient [$row getOrient]
            $register setLocation $x [$row_box yMin]
            $register setPlacementStatus FIRM
            lappend fixed [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
            dict set cursor $row $x
            set placed 1
            break
          }
          set x [expr {$x - $site}]
        }
        if {$placed} break
      }
      if {!$placed} {
        utl::error FLW 935 "no site in the west zone for [$register getName]"
      }
    }
    utl::info FLW 903 "[llength $registers] trajectory lane-output registers held west of $east_um um at y = $centre_y_um um"
  }
}

rsmp_traj_outputs::hold
