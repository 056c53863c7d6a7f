# The flow's constraints: the functional mode with scan_en left free, so that repair also sees the
# shift paths (SCD setup and hold). test_mode stays at 0: free, it would put every register's reset
# behind the reset ports' 2 ns bound through the synchronizer bypass, a path that only shift mode has
# and times at 40 ns from the port.
source flow/rsmp_func.sdc
unset_case_analysis [get_ports scan_en]

# Removal at the reset synchronizers. Each reset reaches its synchronizers' clear pins straight from
# the port in every mode, and shift mode times that removal from the port with no time outside
# (flow/rsmp_shift.sdc); run full-r7 missed it by up to 1.57 ns at ss. The functional mode bounds the
# reset instead, with no hold relation, so the flow also gets shift mode's minimum here, and hold
# repair lengthens the reset's way into the synchronizers.
unset_path_exceptions -hold -from $resets
foreach {port clocks} {core_rst_n {core_clk ing_clk cfg_clk} ing_rst_n {core_clk ing_clk cfg_clk} cfg_rst_n {cfg_clk}} {
  foreach clock $clocks {
    set_input_delay {*}$reference($clock) -min 0.0 -add_delay [get_ports $port]
  }
}
