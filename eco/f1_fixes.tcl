# The last violations of variant f1's sign-off (runs/full-r13.rst), fixed on its routed database.
# Sourced by flow/eco_timing.tcl (ECO_SCRIPT) on the extraction; the stage then repairs setup by
# sizing and hold, legalizes the new cells and routes again every net that changed. Run: make eco
# ECO_FROM=f1 FLOW_VARIANT=f2 ECO_REPAIRS=2 ECO_SCRIPT=eco/f1_fixes.tcl ECO_DETOUR_GUIDES=box.
# Variant f2 ran it at commit 9be326f, where the stage sourced it before the incremental route
# started. Fix 5's buffer went 12 um from the port, within one global-route cell, and the port's
# net was left open (mended by eco/f3_fixes.tcl).
# Each fix names the cells of f1 that it touches.
set fix_block [ord::get_db_block]
set fix_dbu [expr {double([$fix_block getDbUnitsPerMicron])}]

proc fix_inst {name} {
  set inst [$::fix_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 880 "ECO fix: instance $name not found"
  }
  return $inst
}

proc fix_location {inst {dx_um 0.0} {dy_um 0.0}} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::fix_dbu + $dx_um}] [expr {$y / $::fix_dbu + $dy_um}]]
}

# 1. Hold at the foreign reset synchronizers' data pins: core_rst_n to u_rst_sync_core_ing's first
# stage missed by 0.548 ns at ss in shift mode (2 endpoints; flow/reset_branches.tcl).
# A clkdlybuf4s50 gives 0.76 ns at ss.
set fix_margin_ns 0.15
utl::info FLW 881 "ECO fix 1: [rsmp_reset_branches::foreign_inputs $fix_margin_ns sky130_fd_sc_hd__clkdlybuf4s50_1 2 eco] delay cells at foreign data pins"

# 2. Shift removal behind u_rst_sync_ing's bypass gate: ing_rst_n reached u_cfg_cdc_ing's four
# registers 0.024 ns (ff) and 0.022 ns (tt) early. A dlygate4sd1 (0.11 ns at ff) goes after the
# bypass delay cell. Func does not time that net (test_mode holds the bypass gate), and shift
# recovery from ing_rst_n had 11.5 ns of slack at ss.
set bypass [fix_inst u_rst_sync_ing/cts_u_rst_sync_ing_bypass_delay62627]
set bypass_net [[$bypass getFirstOutput] getNet]
insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -net [$bypass_net getName] \
  -location [fix_location $bypass] -buffer_name eco_u_rst_sync_ing_bypass_delay1
utl::info FLW 882 "ECO fix 2: a second delay cell behind u_rst_sync_ing's bypass gate"

# 3. ing_clk port skew at ss: u_ingest/tvalid_q, the one port register on the free-running branch,
# arrived 0.523 ns after the port registers' mean (limit 0.5 ns), through two more tree levels than
# the gated registers near it. Its clock pin moves from its leaf net to the free branch's first
# level (clkbuf_0_ing_fclk_tap0_net, 0.75 ns earlier at ss); hold repair below sees the new arrival.
set register [fix_inst {u_ingest/tvalid_q$_DFF_PN0_}]
set clock_pin [$register findITerm CLK]
set old_leaf [[$clock_pin getNet] getName]
set first_level [$fix_block findNet clknet_0_ing_fclk_tap0_net]
if {$first_level eq "NULL"} {
  utl::error FLW 883 "ECO fix 3: clknet_0_ing_fclk_tap0_net not found"
}
$clock_pin disconnect
$clock_pin connect $first_level
utl::info FLW 884 "ECO fix 3: u_ingest/tvalid_q clock pin moved from $old_leaf to clknet_0_ing_fclk_tap0_net"

# 4. Capacitance at bank 1's dout1[15]: 28.9 fF at ss against the SRAM's 27.56 fF, an 850 um wire
# to wire62028. A buf_4 beside the pin takes the wire; the path had 3.9 ns of setup slack at ss.
set sram [fix_inst u_history/u_bank1/u_sram]
set dout [$sram findITerm {dout1[15]}]
set dout_box [$dout getBBox]
set dout_location [list [expr {([$dout_box xMin] + [$dout_box xMax]) / 2.0 / $fix_dbu}] \
  [expr {[$dout_box yMin] / $fix_dbu - 5.0}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$dout getNet] getName] -location $dout_location \
  -buffer_name eco_bank1_dout1_15_buf
utl::info FLW 885 "ECO fix 4: a buffer at bank 1's dout1\[15\] ($dout_location)"

# 5. Slew at test_mode: the port drove 22 gates about 700 um away, 0.94 to 1.04 ns at ss. A buf_8
# beside the port takes the wire.
set port_box [[$fix_block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net test_mode \
  -location [list 12.0 [expr {[$port_box yMin] / $fix_dbu}]] -buffer_name eco_test_mode_port_buf
utl::info FLW 886 "ECO fix 5: a buffer behind the test_mode port"
