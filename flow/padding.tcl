# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# RSMP_XBAR_PAD sites on each side of every crossbar cell (0: none). In run full-r10 (variant e2)
# the router left 216 markers, all between crossbar nets, where 4,876 of the crossbar's
# multiplexers sat packed in the centre channel (scripts/window_density.tcl: 54.2% after
# placement). Padding keeps their pins apart in every legalization that sources this file.
# From global route on the crossbar's padding stays off (::rsmp_no_xbar_pad, flow/grt_setup.tcl).
if {[info exists ::env(RSMP_XBAR_PAD)] && $::env(RSMP_XBAR_PAD) > 0 && ![info exists ::rsmp_no_xbar_pad]} {
  set xbar_padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_xbar/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst $::env(RSMP_XBAR_PAD) $::env(RSMP_XBAR_PAD)
      incr xbar_padded
    }
  }
  if {$xbar_padded == 0} {
    utl::error FLW 915 "RSMP_XBAR_PAD is set and no u_xbar cell was found"
  }
  utl::info FLW 916 "placement padding of $::env(RSMP_XBAR_PAD) sites on $xbar_padded crossbar cells"
}
