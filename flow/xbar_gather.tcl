# The crossbar's gather registers held at the east zone's west edge through global placement (the
# plan: the gather stage carries the eight bank registers to the east zone; the select stage and the
# lanes lie in the east zone, x > 3,610 um). Left free, the placer put them along the centre
# channel (placement trial e7: u_xbar/bank_q median x = 2,499 um), and the select stage's
# multiplexers between them and the lane windows, 4,817 cells in x = 2,900 to 3,300 um of the
# channel (54.0% full), where the router of run full-r10 left all of its 216 markers. Held here,
# the long wire falls in the hop from the banks' read registers, which has a whole core_clk period.
# The select registers go with them, since they steer every multiplexer.

source $::env(FLOW_DIR_RSMP)/hold_registers.tcl

namespace eval rsmp_xbar_gather {
  # the east zone's west edge beside the SRAM rows' east end, and the centre channel's middle, um
  variable west_um 3620.0
  variable centre_y_um 634.0
  # a row takes registers up to this far east of the edge, then the next row nearest the centre
  variable block_width_um 160.0
  variable reach_um 400.0
  variable patterns {u_xbar/bank_q* u_xbar/select_q*}

  proc hold {} {
    variable west_um
    variable centre_y_um
    variable block_width_um
    variable reach_um
    variable patterns
    set registers [rsmp_hold::registers $patterns]
    if {[llength $registers] == 0} {
      utl::error FLW 924 "no register matches $patterns"
    }
    rsmp_hold::place $registers $west_um $centre_y_um $block_width_um $reach_um east
    utl::info FLW 925 "[llength $registers] crossbar gather and select registers held east of $west_um um at y = $centre_y_um um"
  }
}

rsmp_xbar_gather::hold
