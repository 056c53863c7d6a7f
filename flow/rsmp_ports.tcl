# outside every port: a buf_4 driver, 20 fF load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the SRAM's own default limit, which also binds its address and mask pins once their 40 ps limit is dropped
set_max_transition 0.5 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk ing_clk cfg_clk} {
  set reference($clock) [at_mean_arrival $clock]
}

# register port, cfg_clk
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reference(cfg_clk) -max $budget(reg) $reg_in
set_input_delay {*}$reference(cfg_clk) -min 0.0 $reg_in
set_output_delay {*}$reference(cfg_clk) -max $budget(reg) $reg_out
set_output_delay {*}$reference(cfg_clk) -min 0.0 $reg_out

# trajectory port, core_clk
set trj_in [get_ports {trj_data[*] trj_valid}]
set trj_out [get_ports trj_ready]
set_input_delay {*}$reference(core_clk) -max $budget(trj) $trj_in
set_input_delay {*}$reference(core_clk) -min 0.0 $trj_in
set_output_delay {*}$reference(core_clk) -max $budget(trj) $trj_out
set_output_delay {*}$reference(core_clk) -min 0.0 $trj_out

# ingest stream, ing_clk
set ing_in [get_ports {ing_tdata[*] ing_tvalid}]
set_input_delay {*}$reference(ing_clk) -max $budget(ing) $ing_in
set_input_delay {*}$reference(ing_clk) -min 0.0 $ing_in

# egress stream, core_clk
set egr_out [get_ports {egr_tdata[*] egr_tuser[*] egr_tvalid}]
set_output_delay {*}$reference(core_clk) -max $budget(egr) $egr_out
set_output_delay {*}$reference(core_clk) -min 0.0 $egr_out

# scan chains by domain: 0 to 5 core_clk, 6 ing_clk, 7 cfg_clk; half the chain clock's period
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk ing_clk cfg_clk}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set half [expr {0.5 * $period($clock)}]
  set_input_delay {*}$reference($clock) -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference($clock) -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Clock stop handshake with the chip's clock controller, asynchronous in every mode. Each request
# enters a two-flop synchronizer beside its pin and each acknowledge leaves a register beside its
# pin; the bound keeps them there.
set clkstop_in [get_ports {clkstop_core_req clkstop_ing_req}]
set clkstop_out [get_ports {clkstop_core_ack clkstop_ing_ack}]
# stop requests: asynchronous, into synchronizers
set_max_delay -ignore_clock_latency 2.0 -from $clkstop_in
# stop requests: no hold relation to any clock
set_false_path -hold -from $clkstop_in
# stop acknowledges: asynchronous, from registers
set_max_delay -ignore_clock_latency 2.0 -to $clkstop_out
# stop acknowledges: no hold relation to any clock
set_false_path -hold -to $clkstop_out
