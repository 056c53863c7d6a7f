# before the tree: root gates beside their pins, the ingest input registers beside theirs, then a
# trunk for each branch of the stoppable clocks
source $::env(FLOW_DIR_RSMP)/clock_roots.tcl
source $::env(FLOW_DIR_RSMP)/input_registers.tcl
source $::env(FLOW_DIR_RSMP)/clock_trunk.tcl
# with RSMP_SRAM_CLOCK_LATE = 1 the SRAM clock pins stay off the taps while the tree is built
# (flow/sram_clock_pins.tcl); post_cts.tcl puts them back
if {[info exists ::env(RSMP_SRAM_CLOCK_LATE)] && $::env(RSMP_SRAM_CLOCK_LATE) eq "1"} {
  source $::env(FLOW_DIR_RSMP)/sram_clock_pins.tcl
  rsmp_sram_clock::take_off
}
