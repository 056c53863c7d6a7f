# The trajectory unit's lane outputs held in the west zone through global placement (the plan's
# floorplan: the trajectory unit in the west zone, x < 700 um; the crossbar and lanes in the east
# zone). The lane phases and fractions (u_traj/lane_theta, u_traj/lane_mu) are registered in the
# trajectory unit and go, with no logic, into the crossbar's registers. Left free, the placer pulled
# them east with the lanes, and lane 3's phase adder (45 levels) with them: in placement trial e1 its
# gates lay from x = 717 to 4,156 um and core_clk missed by 2.58 ns after placement. Held here, the
# adder stays beside its inputs and the long wire falls in the register-to-register hop, which has a
# whole core_clk period. They become movable again before legalization (flow/detail_place_start.tcl).

source $::env(FLOW_DIR_RSMP)/hold_registers.tcl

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
    set registers [rsmp_hold::registers $patterns]
    if {[llength $registers] == 0} {
      utl::error FLW 934 "no register matches $patterns"
    }
    rsmp_hold::place $registers $east_um $centre_y_um $block_width_um $reach_um west
    utl::info FLW 903 "[llength $registers] trajectory lane-output registers held west of $east_um um at y = $centre_y_um um"
  }
}

rsmp_traj_outputs::hold
