# functional clocks without cfg_clk
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name ing_clk -period 10.0 [get_ports ing_clk]
