# clocks: each enters at its own west-edge pin; the three are asynchronous in every mode
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name ing_clk -period $period(ing_clk) [get_ports ing_clk]
create_clock -name cfg_clk -period $period(cfg_clk) [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays take 10% at every corner, and its setup check too
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# Crossings. Data passes between the clocks only through two-flop synchronizers, the FIFO's Gray
# pointers with the words they qualify, and the configuration request/acknowledge handshake. Each
# pair is bounded by the shorter of its two periods in the mode, so that the bits of a Gray count or
# of a held word land within one capture cycle of each other. A hold check has no meaning there.
set ing_core [expr {min($period(ing_clk), $period(core_clk))}]
set cfg_core [expr {min($period(cfg_clk), $period(core_clk))}]
set cfg_ing [expr {min($period(cfg_clk), $period(ing_clk))}]

# ing_clk to core_clk: FIFO write pointer and words, ingest reset and status into the core
set_max_delay -ignore_clock_latency $ing_core -from [get_clocks ing_clk] -to [get_clocks core_clk]
# ing_clk to core_clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks core_clk]
# core_clk to ing_clk: FIFO read pointer and the core reset into the ingest side
set_max_delay -ignore_clock_latency $ing_core -from [get_clocks core_clk] -to [get_clocks ing_clk]
# core_clk to ing_clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ing_clk]
# cfg_clk to core_clk: configuration request and the fields it holds still
set_max_delay -ignore_clock_latency $cfg_core -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# cfg_clk to core_clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# core_clk to cfg_clk: configuration acknowledge, status and sticky events
set_max_delay -ignore_clock_latency $cfg_core -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# core_clk to cfg_clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# cfg_clk to ing_clk: idle count setting of the ingest stop controller
set_max_delay -ignore_clock_latency $cfg_ing -from [get_clocks cfg_clk] -to [get_clocks ing_clk]
# cfg_clk to ing_clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks ing_clk]
# ing_clk to cfg_clk: ingest sticky events
set_max_delay -ignore_clock_latency $cfg_ing -from [get_clocks ing_clk] -to [get_clocks cfg_clk]
# ing_clk to cfg_clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks cfg_clk]
