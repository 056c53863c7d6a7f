# The misses of variant f5's sign-off (runs/full-r13.rst), fixed on its routed database: the reset
# ports' 2 ns bound at two foreign synchronizers, the last core_clk setup paths down the segment
# length's borrow chain, and the slew pins over e8's worst. Sourced by flow/eco_timing.tcl
# (ECO_SCRIPT) once its incremental route has started. Run: make eco ECO_FROM=f5 FLOW_VARIANT=f6
# ECO_REPAIRS=2 ECO_SCRIPT=eco/f5_fixes.tcl ECO_DETOUR_GUIDES=box.
# Each fix names the cells of f5 that it touches. Delays quoted are f5's, at ss, with sign-off's
# extraction.
source [file join [file dirname [info script]] fix_procs.tcl]

# 1. The reset ports' 2 ns bound (func, ss): core_rst_n to u_rst_sync_core_ing's first stage
# -0.257 ns, ing_rst_n to u_rst_sync_ing_core's -0.161 ns. Each data pin sits behind two
# clkdlybuf4s50 (0.90 and 0.87 ns), put there for shift hold (f1: -0.548 ns at ss, -0.266 ns at
# ff). Their shift hold is +1.26 and +1.14 ns at ss, +0.42 and +0.41 ns at ff. The second cell
# becomes a clkdlybuf4s18 (0.33 ns at ss and 0.12 ns at ff in Liberty, against 0.78 and 0.31).
foreach name {u_rst_sync_core_ing/eco_u_rst_sync_core_ing_input_delay164969
              u_rst_sync_ing_core/eco_u_rst_sync_ing_core_input_delay164972} {
  set inst [fix_inst $name]
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  replace_cell [get_cells $name] sky130_fd_sc_hd__clkdlybuf4s18_1
  if {$held} { $inst setDoNotTouch 1 }
}
utl::info FLW 851 "ECO fix 1: the second input delay cell of two foreign reset synchronizers to clkdlybuf4s18"

# 2. core_clk setup at ss: 12 endpoints from -0.214 to -0.134 ns, all from u_traj/beat_data_q[32]
# down the borrow chain to queue_single[0..3], queue_count[30, 62, 94, 126] and [31, 63, 95, 127].
# a. The last bit's xor2_4 (u_traj/_23164_) was legalized 65 um east of its four registers and
# drives them at 0.634 ns of slew (0.731 ns). A buf_8 halfway takes the registers.
set xor [fix_inst u_traj/_23164_]
lassign [fix_location $xor] x1 y1
set pins {}
set xs 0.0
set ys 0.0
foreach bit {30 62 94 126} {
  set register "u_traj/queue_count\\\[$bit\\\]\$_DFFE_PP_"
  lappend pins [fix_pin "$register/D"]
  lassign [fix_location [fix_inst $register]] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
}
set halfway [list [expr {($x1 + $xs / 4.0) / 2.0}] [expr {($y1 + $ys / 4.0) / 2.0}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location $halfway \
  -buffer_name eco_beat_count_in_30_buf -net_name eco_beat_count_in_30_net
# b. On the way to queue_single the chain's bit 29 (u_traj/_23159_, a nor2_8) reaches its xor2_4
# through a buf_12 (rebuffer64824, 0.272 ns); the nor2_8 takes the xor's pin itself.
fix_remove_buffer u_traj/rebuffer64824
# c. The inverter after it (u_traj/_23160_, inv_6) stands at x = 61 um while its driver and its
# loads but one stand at 10 to 17 um: its output net is 0.054 pF (0.193 ns), and the nor3_4 after
# it rises in 0.435 ns on its way to queue_count[31, 63, 95, 127]. It goes to the centre of its
# driver and loads.
set moved [fix_inst u_traj/_23160_]
set xs 0.0
set ys 0.0
set points 0
foreach name {u_traj/_23159_ u_traj/rebuffer64825 u_traj/_23161_ u_traj/_23163_} {
  lassign [fix_location [fix_inst $name]] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
  incr points
}
$moved setPlacementStatus PLACED
$moved setLocation [expr {int($xs / $points * $fix_dbu)}] [expr {int($ys / $points * $fix_dbu)}]
utl::info FLW 852 "ECO fix 2: a buffer on beat_count_in\[30\], rebuffer64824 out, _23160_ moved"

# 3. Slew over e8's worst (0.647 ns at ss): u_xbar/bank_q[14]'s net (sdfxtp_2, 0.664 ns at
# u_xbar/place54892/A) and beat_data_q[62]'s, longer since fix 3d of f4 (0.648 ns at
# u_traj/_23164_/A).
foreach {name master} {
  {u_xbar/bank_q\[14\]$_DFF_P_} sky130_fd_sc_hd__sdfxtp_4
  {u_traj/beat_data_q\[62\]$_DFFE_PP_} sky130_fd_sc_hd__sedfxtp_4
} {
  fix_inst $name
  replace_cell [get_cells $name] $master
}
utl::info FLW 853 "ECO fix 3: two drivers resized for slew"
