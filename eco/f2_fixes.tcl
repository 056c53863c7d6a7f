# The last violations of variant f2's sign-off (runs/full-r13.rst), fixed on its routed database.
# Sourced by flow/eco_timing.tcl (ECO_SCRIPT) before the legalization; the stage routes again
# every net that changed, then runs its antenna rounds. Run: make eco ECO_FROM=f2
# FLOW_VARIANT=f3 ECO_REPAIRS=0 ECO_SCRIPT=eco/f2_fixes.tcl. Each fix names the cells it touches.
set fix_block [ord::get_db_block]
set fix_dbu [expr {double([$fix_block getDbUnitsPerMicron])}]

proc fix_inst {name} {
  set inst [$::fix_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 880 "ECO fix: instance $name not found"
  }
  return $inst
}

proc fix_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 888 "ECO fix: pin $name not found in the timing graph"
  }
  return $pin
}

# a buffer taken out: its output's loads go back on its input net
proc fix_remove_buffer {name} {
  set inst [fix_inst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# 1. Func recovery from ing_rst_n, the reset ports' 2 ns bound: -0.864 ns at u_rst_sync_core_ing
# and -0.796 ns at u_rst_sync_ing in f2. f2's hold repair put a dlygate4sd3 (1.16 ns at ss)
# between the two delay cells of each of these reset branches, since the flow's view had their
# removal at -0.012 ns; the branches were no longer held (the holds end at the first antenna
# repair, flow/grt_setup.tcl). f1, without them, met removal at every corner in both modes.
fix_remove_buffer u_rst_sync_core_ing/hold64978
fix_remove_buffer u_rst_sync_ing/hold64976
utl::info FLW 889 "ECO fix 1: hold buffers u_rst_sync_core_ing/hold64978 and u_rst_sync_ing/hold64976 taken off the reset branches"

# 2. Antenna at u_history/u_bank6/read_data[23]'s data pin: net59277 runs about 104 um on met1
# from place59278 to the register, 480.8 against a side-area ratio of 400 in f1 and f2. Six
# diodes from the antenna rounds sit 15 to 20 um east of the pin and did not clear it. A buf_4
# halfway splits the met1 run in two, each below the ratio.
set driver [fix_inst place59278]
set register [fix_inst {u_history/u_bank6/read_data\[23\]$_DFFE_PP_}]
lassign [$driver getLocation] x1 y1
lassign [$register getLocation] x2 y2
set halfway [list [expr {($x1 + $x2) / 2.0 / $fix_dbu}] [expr {$y2 / $fix_dbu}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
  -load_pins [fix_pin {u_history/u_bank6/read_data\[23\]$_DFFE_PP_/D}] \
  -location $halfway -buffer_name eco_bank6_read_data_23_buf -net_name eco_bank6_read_data_23_net
utl::info FLW 887 "ECO fix 2: a buffer halfway along net59277 ($halfway)"

# 3. Slew at test_mode's 22 gates: 0.5 to 0.65 ns at ss behind f2's buf_8 at the port, over an
# 818 um net. A second buf_8 beside the gates takes them; the first then drives one pin.
set port_buffer [fix_inst eco_test_mode_port_buf64975]
set gates_net [[$port_buffer findITerm X] getNet]
set loads {}
set xs 0.0
set ys 0.0
foreach iterm [$gates_net getITerms] {
  if {[$iterm getInst] eq $port_buffer} continue
  lassign [[$iterm getInst] getLocation] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
  lappend loads [fix_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set centre [list [expr {$xs / [llength $loads] / $fix_dbu}] [expr {$ys / [llength $loads] / $fix_dbu}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location $centre \
  -buffer_name eco_test_mode_gates_buf -net_name eco_test_mode_gates_net
utl::info FLW 879 "ECO fix 3: a buffer beside test_mode's [llength $loads] gates ($centre)"

# 4. The test_mode port's net, open in f2 between the port and eco_test_mode_port_buf64975/A:
# f2's stage ran its fix script before the incremental route started. Its pin is taken off and
# put back, so that this stage's incremental route sees the net. In f3 it stayed open all the
# same: the net lies within one global-route cell and got no guide (eco/f3_fixes.tcl).
set port_net [$fix_block findNet test_mode]
set buffer_input [$port_buffer findITerm A]
if {[$port_net getWire] ne "NULL"} {
  utl::error FLW 877 "ECO fix 4: test_mode is routed already"
}
$buffer_input disconnect
$buffer_input connect $port_net
utl::info FLW 876 "ECO fix 4: test_mode's pin at eco_test_mode_port_buf64975 put back for the incremental route"

# 5. ing_clk port skew and clock slew: f1_fixes.tcl moved u_ingest/tvalid_q's clock pin onto the
# free branch's first level, 280 um away. In f2 that wire slowed the whole free branch, whose
# ingest data registers then arrived up to 0.513 ns after the port registers' mean at ss
# (19 of 105 over 0.5 ns), and tvalid_q's clock pin had 246 ps of slew at tt (limit 150 ps).
# The pin moves to the third level that fed its old leaf (clknet_3_6_0_ing_fclk_tap0_net, a
# clkbuf_16 with two loads, 5.02 ns at ss in f1): one level earlier than in f1, where it arrived
# 0.523 ns after the mean.
set register [fix_inst {u_ingest/tvalid_q$_DFF_PN0_}]
set clock_pin [$register findITerm CLK]
set third_level [$fix_block findNet clknet_3_6_0_ing_fclk_tap0_net]
if {$third_level eq "NULL" || [[$clock_pin getNet] getName] ne "clknet_0_ing_fclk_tap0_net"} {
  utl::error FLW 875 "ECO fix 5: tvalid_q's clock pin is not where f2 left it"
}
$clock_pin disconnect
$clock_pin connect $third_level
utl::info FLW 874 "ECO fix 5: u_ingest/tvalid_q clock pin moved to clknet_3_6_0_ing_fclk_tap0_net"
