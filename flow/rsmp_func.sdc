# functional mode
array set period {core_clk 12.5 ing_clk 10.0 cfg_clk 40.0}
# port budgets in ns: register port, trajectory port, ingest and egress streams
array set budget {reg 20.0 trj 6.0 ing 5.0 egr 5.0}
source flow/rsmp_clocks.tcl

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: root gates follow their stop controllers, resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

source flow/rsmp_ports.tcl

# resets are asserted asynchronously and released through two-flop synchronizers beside their pins
set resets [get_ports {core_rst_n ing_rst_n cfg_rst_n}]
# resets: asynchronous, into the synchronizers' clear pins
set_max_delay -ignore_clock_latency 2.0 -from $resets
# resets: no hold relation to any clock
set_false_path -hold -from $resets
