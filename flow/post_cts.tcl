# After the tree, as the flow's sign-off notes say: the trunk's taps matched to one arrival
# (flow/trunk_match.tcl), the SDC read again with the tree built (port budgets then count from the
# mean register arrival), then timing repair and legalization.
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR_RSMP)/trunk_match.tcl
# the SRAM clock pins back on their taps once the taps are matched (flow/sram_clock_pins.tcl)
if {[info exists ::env(RSMP_SRAM_CLOCK_LATE)] && $::env(RSMP_SRAM_CLOCK_LATE) eq "1"} {
  rsmp_sram_clock::put_back
}
set ::clock_tree_built 1
source $::env(RSMP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# clock pins over 0.2 ns at ss get a buffer per 100 um group, and the SRAM clock pins delay cells up to within
# 0.45 ns of the latest register (flow/clock_fixes.tcl); repair below sees the new arrivals
source $::env(FLOW_DIR_RSMP)/clock_fixes.tcl
rsmp_clock_fixes::leaf_buffers 0.20 sky130_fd_sc_hd__clkbuf_8 100.0 cts
rsmp_clock_fixes::sram_delays core_clk 0.45 sky130_fd_sc_hd__clkbuf_4 6 cts
# the reset synchronizers' clear pins get their removal delay on a branch of their own
# (flow/reset_branches.tcl), ahead of hold repair, which would put it on the shared stem
source $::env(FLOW_DIR_RSMP)/reset_branches.tcl
rsmp_reset_branches::delay 0.15 sky130_fd_sc_hd__clkdlybuf4s50_1 2 cts
# the foreign synchronizers' data pins, on the port's held stem, get delay cells of their own too;
# RSMP_FOREIGN_INPUTS = 0 leaves them to the ECO, as the flow of a40f9fd did (variant f1)
if {![info exists ::env(RSMP_FOREIGN_INPUTS)] || $::env(RSMP_FOREIGN_INPUTS) ne "0"} {
  rsmp_reset_branches::foreign_inputs 0.15 sky130_fd_sc_hd__clkdlybuf4s50_1 2 cts
}
# shift mode's removal at the registers: one delay cell behind each bypass gate, on a net that func
# does not time (flow/reset_branches.tcl); dlygate4sd3 gives 1.0 ns at ss and 0.36 ns at ff
rsmp_reset_branches::bypass sky130_fd_sc_hd__dlygate4sd3_1 cts
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR_RSMP)/supplies.tcl
