# Every output port comes straight from a register beside its pin (the plan's port budgets). The
# placer left the egr_tvalid register, whose clock is the free-running branch, beside the stop
# controller 4.4 mm from its pin. Each register that drives an output port directly is fixed on a
# legal site in the row of its pin, as near the pin as the taps allow (flow/port_sites.tcl).
# With RSMP_SRAM_DRIVERS = 1, each SRAM input then gets a driver of its own and its register beside
# the pin (flow/sram_registers.tcl, finding B1). It is off by default: only a placement trial
# (variant b1) has run it. With RSMP_INGEST_ZONE = 1, the ingest FIFO is held to the west zone
# (flow/ingest_zone.tcl); off by default until a placement trial has judged it.

source $::env(FLOW_DIR_RSMP)/port_sites.tcl
rsmp_ports::place_registers
if {[info exists ::env(RSMP_SRAM_DRIVERS)] && $::env(RSMP_SRAM_DRIVERS)} {
  source $::env(FLOW_DIR_RSMP)/sram_registers.tcl
  # 2: the buffers alone beside the pins, the registers where the placer puts them
  rsmp_sram_registers::place [expr {$::env(RSMP_SRAM_DRIVERS) == 2}]
}
if {[info exists ::env(RSMP_INGEST_ZONE)] && $::env(RSMP_INGEST_ZONE)} {
  source $::env(FLOW_DIR_RSMP)/ingest_zone.tcl
  rsmp_ingest_zone::create
}
# With RSMP_TRAJ_OUTPUTS = 1, the trajectory unit's lane outputs are held in the west zone through
# global placement (flow/traj_outputs.tcl); on by default since placement trials e1 and e2.
if {[info exists ::env(RSMP_TRAJ_OUTPUTS)] && $::env(RSMP_TRAJ_OUTPUTS)} {
  source $::env(FLOW_DIR_RSMP)/traj_outputs.tcl
}
# With RSMP_XBAR_GATHER = 1, the crossbar's gather and select registers are held at the east
# zone's west edge through global placement (flow/xbar_gather.tcl).
if {[info exists ::env(RSMP_XBAR_GATHER)] && $::env(RSMP_XBAR_GATHER)} {
  source $::env(FLOW_DIR_RSMP)/xbar_gather.tcl
}
