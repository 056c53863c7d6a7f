# The misses of variant f4 (runs/full-r13.rst) against the layout of the RTL before (run full-r12,
# e8): ing_clk skew, core_clk setup, core_clk insertion and skew, and slew. Fixed on f4's routed
# database. Sourced by flow/eco_timing.tcl (ECO_SCRIPT) once its incremental route has started;
# the stage then sizes for slew and setup, repairs hold, legalizes the new and resized cells and
# routes again every net that changed. Run: make eco ECO_FROM=f4 FLOW_VARIANT=f5 ECO_REPAIRS=2
# ECO_SCRIPT=eco/f4_fixes.tcl ECO_DETOUR_GUIDES=box.
# Each fix names the cells of f4 that it touches. Delays quoted are f4's, at ss, without derates.
# Variant f5 ran it at commit e154e95, with the procedures of eco/fix_procs.tcl written inline.
source [file join [file dirname [info script]] fix_procs.tcl]
# delay cells per ing_clk gated tap (fix 1), and core_clk's delay cells out and in (fix 2)
set fix_ing_tap_cells {ing_gclk_tap0 1 ing_gclk_tap1 3 ing_gclk_tap2 3 ing_gclk_tap3 2 ing_gclk_tap4 3 ing_gclk_tap5 2}
set fix_core_removed {clkmatch_core_gclk_tap3_net_662538 clkmatch_core_fclk_tap7_net_762549}
set fix_core_tap_cells {core_gclk_tap7 1}

# 1. ing_clk skew, 0.772 ns at ss: the gated branch's taps arrive 4.44 to 4.71 ns, the free
# branch's one tap 4.87 to 5.21 ns (finding B2). The flow's tap matching delays only taps that
# are early against the latest gated tap, and the free tap was the late one. Each gated tap gets
# delay cells up to the free tap's arrival; tap 0 fewer, since three leaf buffers below it
# (cts_clock_leaf1 to 3, 9 ingest control registers) already arrive at 4.93 to 4.95 ns.
foreach {tap cells} $fix_ing_tap_cells {
  fix_delay_tap $tap $cells
}
utl::info FLW 861 "ECO fix 1: ing_clk gated taps delayed ($fix_ing_tap_cells)"

# 2. core_clk insertion 5.847 ns and skew 0.620 ns at ss. The latest sinks are egr_tvalid (free
# tap 7, behind 8 delay cells, 5.842 ns) and gated tap 3's (behind 7 delay cells, up to 5.835
# ns); the earliest are gated tap 7's (no delay cell, from 5.221 ns). One delay cell comes out
# of each of the first two chains, and gated tap 7 gets one.
foreach name $fix_core_removed {
  fix_remove_buffer $name
}
foreach {tap cells} $fix_core_tap_cells {
  fix_delay_tap $tap $cells
}
utl::info FLW 862 "ECO fix 2: core_clk delay cells removed ($fix_core_removed) and added ($fix_core_tap_cells)"

# 3. core_clk setup, -0.818 ns at ss over 26 endpoints: every one starts at u_traj/beat_data_q[33]
# or [32], the low bits of the segment length, and runs down the decrement's borrow chain to
# queue_count's high bits or, through the test for zero, to queue_single.
# a. beat_data_q[33] is a sedfxtp_4, whose falling clock-to-output is 1.45 ns at its 0.023 pF;
# beat_data_q[32] a sedfxtp_2 (1.17 ns). A sedfxtp_1 gives about 1.05 and 1.0 ns there. Both are
# held from the stage's setup sizing, so that it does not size them up again.
foreach launch {{u_traj/beat_data_q\[32\]$_DFFE_PP_} {u_traj/beat_data_q\[33\]$_DFFE_PP_}} {
  fix_inst $launch
  replace_cell [get_cells $launch] sky130_fd_sc_hd__sedfxtp_1
  [fix_inst $launch] setDoNotTouch 1
}
# b. On the way to queue_single the chain passes three buf_2 in a row that zigzag over 40 um
# (rebuffer64790, rebuffer64744, place42527; 0.88 ns), and a buf_2 38 um off the line between
# _31514_ and _31515_ (place42324, 0.45 ns). The first two and the last come out.
# Two wire buffers on the chain itself (wire62918, wire62917: 0.27 and 0.31 ns for 60 and 100 um)
# cost more than their wires: the nor2_4 and nor2_8 that drive them take the wires alone.
foreach name {u_traj/rebuffer64790 u_traj/rebuffer64744 u_traj/place42324 u_traj/wire62918 u_traj/wire62917} {
  fix_remove_buffer $name
}
# c. The gates after them drive 80 to 115 um at 0.7 ns of slew, the test for zero's nor4_4 among
# them (u_traj/_07880_, 0.732 ns, and beat_count_in[20], 0.770 ns in f4): larger gates, and
# _31514_ moved beside the nor4_4 that drives it, whose rising edge is weak; the nand3_2 then
# drives the 100 um to _31515_.
foreach {inst_name master} {
  u_traj/_23182_ sky130_fd_sc_hd__nand2_2
  u_traj/_23183_ sky130_fd_sc_hd__nand2_4
  u_traj/_23181_ sky130_fd_sc_hd__xor2_4
  u_traj/_31514_ sky130_fd_sc_hd__nand3_2
} {
  fix_inst $inst_name
  replace_cell [get_cells $inst_name] $master
}
set moved [fix_inst u_traj/_31514_]
lassign [[fix_inst u_traj/_31513_] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x $y
# d. The chain's last bit, beat_count_in[30], leaves the nor2_8 at x = 10 um for an xor2_4 at 65 um
# and a buf_4 at 54 um (place42304), and comes back to its four queue_count registers at 10 to
# 19 um (0.43 ns of wire and 0.34 ns of buffer). The xor goes beside the registers and drives them
# itself.
fix_remove_buffer place42304
set moved [fix_inst u_traj/_23164_]
set xs 0.0
set ys 0.0
set points 0
foreach name {u_traj/_23163_ {u_traj/queue_count\[30\]$_DFFE_PP_} {u_traj/queue_count\[62\]$_DFFE_PP_}
              {u_traj/queue_count\[94\]$_DFFE_PP_} {u_traj/queue_count\[126\]$_DFFE_PP_}} {
  lassign [fix_location [fix_inst $name]] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
  incr points
}
$moved setPlacementStatus PLACED
$moved setLocation [expr {int($xs / $points * $fix_dbu)}] [expr {int($ys / $points * $fix_dbu)}]
utl::info FLW 863 "ECO fix 3: two launch registers to sedfxtp_1, 6 buffers out, 4 gates resized, 2 gates moved"

# 4. Slew over the SDC's 0.5 ns at ss: 302 pins in f4 (e8: 242), worst 1.124 ns; 13 at tt.
# a. Four high-fanout nets beside banks 5 and 6, each a buf_16 over 450 to 550 um: 75, 67, 45 and
# 45 loads, 144 pins over, worst 0.803 ns. Split into groups of at most 20 behind a buf_8 each.
set fix_split_group 20
set split 0
foreach net_name {u_history/u_bank6/net63108 u_history/u_bank5/net63257 u_history/u_bank5/net61241
                  u_history/u_bank6/net63113} {
  incr split [fix_split_net $net_name $fix_split_group sky130_fd_sc_hd__buf_8]
}
utl::info FLW 866 "ECO fix 4a: $split buffers on four bank 5 and 6 nets"
# b. Drivers too weak for their nets in u_xbar (a buf_2 with 7 loads at 1.124 ns, the worst pin,
# and two buf_4 at 0.672 and 0.527 ns) and five trajectory beat registers (sedfxtp_1 on 3 or 4
# loads over 50 to 100 um, up to 0.971 ns).
foreach {inst_name master} {
  u_xbar/place53324 sky130_fd_sc_hd__buf_8
  u_xbar/place54787 sky130_fd_sc_hd__buf_8
  u_xbar/place53321 sky130_fd_sc_hd__buf_8
  {u_traj/beat_data_q\[49\]$_DFFE_PP_} sky130_fd_sc_hd__sedfxtp_2
  {u_traj/beat_data_q\[50\]$_DFFE_PP_} sky130_fd_sc_hd__sedfxtp_2
  {u_traj/beat_data_q\[58\]$_DFFE_PP_} sky130_fd_sc_hd__sedfxtp_2
  {u_traj/beat_data_q\[62\]$_DFFE_PP_} sky130_fd_sc_hd__sedfxtp_2
  {u_traj/beat_data_q\[63\]$_DFFE_PP_} sky130_fd_sc_hd__sedfxtp_2
} {
  fix_inst $inst_name
  replace_cell [get_cells $inst_name] $master
}
utl::info FLW 867 "ECO fix 4b: 8 drivers resized"
