# The misses of variant f6's sign-off (runs/full-r13.rst), fixed on its routed database: the last
# core_clk setup paths down the segment length's borrow chain. Sourced by flow/eco_timing.tcl
# (ECO_SCRIPT) once its incremental route has started. Run: make eco ECO_FROM=f6 FLOW_VARIANT=f7
# ECO_REPAIRS=2 ECO_SCRIPT=eco/f6_fixes.tcl ECO_DETOUR_GUIDES=box.
# Each fix names the cells of f6 that it touches. Delays quoted are f6's, at ss, with sign-off's
# extraction.
source [file join [file dirname [info script]] fix_procs.tcl]

# 1. core_clk setup at ss: 12 endpoints from -0.254 to -0.155 ns, all from u_traj/beat_data_q[32]
# down the borrow chain of the segment length's decrement (beat_count_in = beat_data_q[63:32] - 1)
# to queue_single[0..3] and queue_count[30, 31, 62, 63, 94, 95, 126, 127]. Synthesis built the
# borrow as a ripple of nor2 and inverter pairs: borrow k = NOR(beat_data_q[32] .. [32+k-1]),
# one pair for each bit, about 0.3 ns a bit at ss, 9.8 ns from the register to borrow 30.
# Borrow 26 (u_traj/_23153_, a nor2_8 on the inverted borrow 25 and bit 57) is built again as
# NOR(inverted borrow 14, OR(beat_data_q[46] .. [57])): the OR of the twelve bits is ready about
# 2 ns before borrow 14 (10.2 ns), so borrow 26 comes about 4 ns earlier than down the chain's
# twelve pairs (14.65 ns). The function is the same; sign-off's equivalence check proves the
# final netlist against the synthesised one. The chain's pairs for borrows 15 to 25 stay: they
# also give bits 15 to 25 of the count.
set chain_bit_pins {
  46 u_traj/_23133_ A   47 u_traj/_23135_ B   48 u_traj/_23137_ A   49 u_traj/_23139_ B
  50 u_traj/_23141_ A   51 u_traj/_23143_ A   52 u_traj/_23145_ B   53 u_traj/_23147_ B
  54 u_traj/_23148_ A   55 u_traj/_23150_ B   56 u_traj/_23151_ A   57 u_traj/_23153_ B
}
set bit_nets [dict create]
set bit_sources [dict create]
foreach {bit name pin} $chain_bit_pins {
  set net [[[fix_inst $name] findITerm $pin] getNet]
  set register [fix_source_register $net]
  set expected "u_traj/beat_data_q\\\[$bit\\\]\$_DFFE_PP_"
  if {$register ne $expected} {
    utl::error FLW 868 "ECO fix 1: $name/$pin carries $register, not $expected"
  }
  dict set bit_nets $bit $net
  dict set bit_sources $bit [fix_inst $register]
}
# the inverted borrow 14: u_traj/_23132_, the inverter after the nor2 on bit 45
set borrow14_inv [[[fix_inst u_traj/_23132_] findITerm Y] getNet]
set borrow26 [fix_inst u_traj/_23153_]
set or_cell sky130_fd_sc_hd__or4_2
set or_last_cell sky130_fd_sc_hd__or3_2
set group_nets {}
set group_cells {}
foreach group {0 1 2} {
  set first [expr {46 + 4 * $group}]
  set bits [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]]
  set net [odb::dbNet_create $fix_block eco_borrow26_or${group}_net]
  set pins {}
  set sources {}
  foreach bit $bits pin {A B C D} {
    lappend pins [list $pin [dict get $bit_nets $bit]]
    lappend sources [dict get $bit_sources $bit]
  }
  lappend pins [list X $net]
  lappend group_cells [fix_new_gate eco_borrow26_or$group $or_cell $pins [fix_centre $sources]]
  lappend group_nets $net
}
set or_all [odb::dbNet_create $fix_block eco_borrow26_or_all_net]
# the last OR halfway between the three groups and the borrow's nor2
lassign [fix_centre $group_cells] gx gy
lassign [fix_location $borrow26] bx by
fix_new_gate eco_borrow26_or_all $or_last_cell \
  [list [list A [lindex $group_nets 0]] [list B [lindex $group_nets 1]] [list C [lindex $group_nets 2]] [list X $or_all]] \
  [list [expr {($gx + $bx) / 2.0}] [expr {($gy + $by) / 2.0}]]
# the nor2_8 of borrow 26 takes the inverted borrow 14 and the OR in place of the inverted borrow
# 25 and bit 57; its output net and loads stay
set pin_a [$borrow26 findITerm A]
set pin_b [$borrow26 findITerm B]
$pin_a disconnect
$pin_b disconnect
$pin_a connect $borrow14_inv
$pin_b connect $or_all
utl::info FLW 854 "ECO fix 1: borrow 26 of u_traj's segment length decrement from borrow 14 and four OR gates"
