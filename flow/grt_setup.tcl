# Before global routing. Every west-east net crosses the centre channel on the horizontal layers
# (met1, met3), and the trial route overflowed only there, at x = 1,511 um beside the ingest FIFO. The
# sign-off notes' 0.6, 0.45, 0.2 and 0.15 (run r2) and then 0.3, 0.3, 0.15 and 0.1 (run r3) kept
# overflow for 30 rounds, so the horizontal layers keep all their tracks and the vertical ones give
# a little; a few leftover overflows are left to the detailed router (GLOBAL_ROUTE_ARGS).
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.1
# The antenna repair places its diodes without the crossbar's padding, and the stage's closing
# placement check then failed on the padding (DPL-0033 on u_xbar/lane_window[279], trial e7), so
# the crossbar is padded only up to the tree. The conb_1 padding stays.
set ::rsmp_no_xbar_pad 1
source $::env(FLOW_DIR_RSMP)/padding.tcl

# The flow's later incremental routes (after power recovery and antenna repair) take no
# GLOBAL_ROUTE_ARGS and stop on any overflow (GRT-0116); they get -allow_congestion as the first
# route does, so that the leftover overflow reaches the detailed router.
if {[info commands ::rsmp_global_route] eq ""} {
  rename ::global_route ::rsmp_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::rsmp_global_route {*}$args
  }
}

# Antenna repair at global route inserts jumpers first and diodes only where a jumper can't serve,
# and the detailed router's first pass then routes the diodes with everything else. The flow calls
# it without -allow_congestion, so its incremental route stopped on the leftover overflow
# (GRT-0232, run full-r3). After detailed routing, in run full-r5, 2,288 diodes went in at once
# and the router's second pass stuck at 13 violations at bank 7's south-east corner. The margin
# covers the difference between guide and final wire lengths.
# After r10's detailed route, 309 nets were over the ratio although global route's five rounds at
# 20% had left none on the guides: the margin is now 30%, as 'signoff help closing' gives.
set ::antenna_ratio_margin 30
if {[info commands ::rsmp_repair_antennas] eq ""} {
  rename ::repair_antennas ::rsmp_repair_antennas
  proc ::repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin $::antenna_ratio_margin
    }
    # The clock trunk's nets (flow/clock_trunk.tcl) and the reset ports' paths to the synchronizers
    # (flow/reset_branches.tcl) are held from timing repair, and a diode cannot join a held net
    # (ODB-0373): the holds end here, after the last repair of the stage.
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
      }
    }
    ::rsmp_repair_antennas {*}$args
  }
}

# Repair at global route with margins: on r10, sign-off's extraction found 2,696 pins over the
# 0.5 ns slew limit, median 0.54 ns, where repair had stopped at the limit on the router's
# estimate. The flow's repair_design_helper reads these; set here, they leave placement's repair
# as it was. With 20% (run full-r9, variant r15) sign-off still found 311 cell pins over, median
# 0.541 ns, and 467 antenna diode pins on such nets. A 40% margin stalled (variant r18, first two
# attempts): after about 4,000 of 116,000 nets, each repeater re-levelled a deep timing cone, and
# repair had not moved on after 25 minutes, at global route and on placement parasitics alike.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# The clock tree's non-default rules come off for each incremental global route on a routed
# database ('signoff help closing', sky130hd at size: GRT-0183 on a clock net went away without
# them) and go back on before the detailed router runs. Left off, the router treated the trunk's
# wide wires as a default net's: after the ECO without repairs on r15 (variant r17), sign-off found
# 12 trunk and spine nets open at their drivers and 8 met3 and met4 min-area markers on them.
namespace eval rsmp_ndr {
  proc take_off {} {
    variable saved
    set saved {}
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL"} continue
      lappend saved $net $rule
      $net setNonDefaultRule NULL
    }
    return [expr {[llength $saved] / 2}]
  }
  # The nets of the clock trunk's rule (flow/clock_trunk.tcl), whether their rule is on or taken off.
  proc trunk_nets {} {
    variable saved
    set nets {}
    foreach {net rule} $saved {
      if {[$rule getName] eq "rsmp_trunk"} { lappend nets $net }
    }
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "rsmp_trunk"} { lappend nets $net }
    }
    return $nets
  }
  # A router pass on a routed database breaks the trunk nets that it finds routed and does not
  # route itself (variant r19: 15 of the 32 split in two; r20, with those 15 routed again from
  # scratch: the other 17 split). Before each such pass every trunk net loses its wires and gets
  # new guides, so that the router routes it whole. Returns the number of nets unrouted.
  proc unroute_trunk {} {
    global_route -start_incremental
    set count 0
    foreach net [trunk_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    global_route -end_incremental
    return $count
  }
  # except: a dict whose keys name the nets that stay without their rule
  proc put_back {{except {}}} {
    variable saved
    set count 0
    foreach {net rule} $saved {
      if {[dict exists $except [$net getName]]} continue
      $net setNonDefaultRule $rule
      incr count
    }
    set saved {}
    return $count
  }
}
