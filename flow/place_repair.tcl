# Runs after the resizer's design repair at placement (POST_RESIZE_TCL), before detailed placement.
# RSMP_PLACE_REPAIR = 1 adds a setup repair on placement parasitics with ideal clocks: the
# specification asks for placed timing within 5% of each clock's period, and the flow's first
# timing repair otherwise comes only after the clock tree. Detailed placement legalizes what it moves.
if {[info exists ::env(RSMP_PLACE_REPAIR)] && $::env(RSMP_PLACE_REPAIR) == 1} {
  estimate_parasitics -placement
  set slack_before [sta::worst_slack -max]
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
  set slack_after [sta::worst_slack -max]
  utl::info FLW 918 [format "placement setup repair: worst slack %.3f -> %.3f ns" $slack_before $slack_after]
}

# new buffers and resized cells onto VDD and VSS
source $::env(FLOW_DIR_RSMP)/supplies.tcl
