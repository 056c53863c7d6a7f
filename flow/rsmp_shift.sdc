# scan shift mode: every clock at 25 MHz
array set period {core_clk 40.0 ing_clk 40.0 cfg_clk 40.0}
# every port has half the shift period outside
array set budget {reg 20.0 trj 20.0 ing 20.0 egr 20.0}
source flow/rsmp_clocks.tcl

# shift mode: scan enables held
set_case_analysis 1 [get_ports scan_en]
# shift mode: both root gates open, resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

source flow/rsmp_ports.tcl

# With test_mode high each reset goes straight from its port to the registers of every domain that it
# clears (core_rst_n and ing_rst_n all three, cfg_rst_n its own), so recovery and removal count from
# the port against each of those clocks, with half the shift period outside. The copy of an arrival
# that another domain captures falls under that crossing's bound.
set reaches {core_rst_n {core_clk ing_clk cfg_clk} ing_rst_n {core_clk ing_clk cfg_clk} cfg_rst_n {cfg_clk}}
foreach {port clocks} $reaches {
  foreach clock $clocks {
    set_input_delay {*}$reference($clock) -max 20.0 -add_delay [get_ports $port]
    set_input_delay {*}$reference($clock) -min 0.0 -add_delay [get_ports $port]
  }
}
