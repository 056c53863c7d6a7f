# The flow's constraints: the functional mode with scan_en left free, so that repair also sees the
# shift paths (SCD setup and hold). test_mode stays at 0: free, it would put every register's reset
# behind the reset ports' 2 ns bound through the synchronizer bypass, a path that only shift mode has
# and times at 40 ns from the port.
source flow/rsmp_func.sdc
unset_case_analysis [get_ports scan_en]
