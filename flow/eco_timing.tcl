# Timing ECO on a routed database: setup and hold repair on extracted parasitics, then only the
# changed nets are routed again. Cells that were there before stay where they are.
# env: ODB (routed, with fill), OUT, SPEF_SLOW, SPEF_FAST (max and min RC extractions of ODB),
# SLOW_LIBS, FAST_LIBS, SDC (the flow SDC), FLOW_DIR_RSMP, NUM_CORES, DONT_USE (the platform's
# DONT_USE_CELLS); DRC_REPORT and ECO_SCRIPT optional
set setup_margin 0.02
set hold_margin 0.03
# the router's passes end here, as in the flow (DETAILED_ROUTE_END_ITERATION)
set route_end_iteration 30
# ECO_ANTENNA_ROUNDS sets the antenna rounds after the route (0: none). In variant r22's first
# attempt, round 1 (117 diodes, 24 trunk nets rerouted) stood at 52 router violations from its
# 5th to its 7th pass after 40 minutes, against 0 for the first route.
set antenna_rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
  set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
# the platform's cells that repair must not use (probe cells have their output on met5)
if {![info exists ::env(DONT_USE)] || [llength $::env(DONT_USE)] == 0} {
  utl::error FLW 994 "DONT_USE is empty: the platform's list was not read"
}
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set_thread_count $::env(NUM_CORES)

puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set block [ord::get_db_block]

# what each instance and net looked like before, to find the nets that must be routed again
proc snapshot_insts {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc snapshot_nets {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set insts_before [snapshot_insts $block]
set nets_before [snapshot_nets $block]

# Spots the router left with violations (DRC_REPORT, the router's report, optional): the cells
# near each marker get padding and stay free to move, so that legalization opens room for pin
# access, and the nets named in the markers are routed again.
set spot_pad_um 5.0
set spot_free_um 15.0
set spot_padding_sites 2
set spot_cells {}
set free_cells [dict create]
set spot_nets {}
if {[info exists ::env(DRC_REPORT)] && $::env(DRC_REPORT) ne ""} {
  set markers {}
  set fh [open $::env(DRC_REPORT)]
  while {[gets $fh line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> srcs]} {
      # split on blanks, not as a Tcl list, which would drop the escapes in bus net names
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[string match net:* $src]} { lappend spot_nets [string range $src 4 end] }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $x1 $y1 $x2 $y2]
    }
  }
  close $fh
  if {[llength $markers] == 0} {
    utl::error FLW 991 "no marker read from $::env(DRC_REPORT)"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / $dbu}]; set ly [expr {[$box yMin] / $dbu}]
    set ux [expr {[$box xMax] / $dbu}]; set uy [expr {[$box yMax] / $dbu}]
    foreach marker $markers {
      lassign $marker x1 y1 x2 y2
      if {$ux >= $x1 - $spot_free_um && $lx <= $x2 + $spot_free_um && $uy >= $y1 - $spot_free_um && $ly <= $y2 + $spot_free_um} {
        dict set free_cells $inst 1
        if {$ux >= $x1 - $spot_pad_um && $lx <= $x2 + $spot_pad_um && $uy >= $y1 - $spot_pad_um && $ly <= $y2 + $spot_pad_um} {
          lappend spot_cells $inst
        }
        break
      }
    }
  }
  utl::info FLW 992 "ECO: [llength $markers] router markers, [llength $spot_cells] cells padded, [dict size $free_cells] free to move, [llength [lsort -unique $spot_nets]] nets named"
}

# old cells are locked, so that legalization moves only the new and resized ones (and those
# around the router's markers)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_cells $inst]} {
    $inst setPlacementStatus LOCKED
  }
}

# The flow's global-route setup: its layer adjustments, -allow_congestion on incremental routes,
# and antenna repair with a margin that first lifts the hold on the clock trunk's nets (ODB-0373).
# ECO_REPAIRS=0 leaves out every repair: the stage then reroutes the router's marker spots and the
# tap nets below and runs the antenna rounds.
# ECO_REPAIRS=2 repairs by sizing alone (flow/eco_sizing.tcl), with hold buffers as the only new
# cells: the repairs of r19 and r22 added buffers whose nets the incremental global route sent
# round the SRAM rows, three to thirteen times their placement estimate.
set repairs [expr {![info exists ::env(ECO_REPAIRS)] || $::env(ECO_REPAIRS) ne "0"}]
set sizing_only [expr {$repairs && [info exists ::env(ECO_REPAIRS)] && $::env(ECO_REPAIRS) eq "2"}]
# The reset branches' last delay cells trimmed to the removal margin (flow/reset_branches.tcl):
# r18's second cell on u_rst_sync_core overshot it and func recovery at ss missed by 0.011 ns.
# It runs on the extraction alone, before the placement estimate below: a cell swapped after it
# stopped the repair with EST-0104 (inconsistent parasitics state, variant r19's second attempt).
if {$repairs} {
  source $::env(FLOW_DIR_RSMP)/reset_branches.tcl
  set reset_removal_margin 0.15
  utl::info FLW 969 "ECO: [rsmp_reset_branches::trim_all $reset_removal_margin] reset branch delay cells trimmed"
  # ECO_HOLD_RESET_PINS = 0: as the stage stood when variant f2 was made (flow/release.mk)
  if {![info exists ::env(ECO_HOLD_RESET_PINS)] || $::env(ECO_HOLD_RESET_PINS) ne "0"} {
    utl::info FLW 878 "ECO: [rsmp_reset_branches::hold_all] reset synchronizer pins held from repair"
  }
}
# The sizing-only mode's slew step swaps cells too, so it runs here on the extraction alone: run
# after the placement estimate, the next repair stopped on EST-0104 (eco-plan on r23).
if {$sizing_only} {
  source $::env(FLOW_DIR_RSMP)/eco_sizing.tcl
  set sizing_slew_margin_pct 10
  set sizing_rounds 3
  utl::info FLW 907 "ECO: [rsmp_eco_sizing::slew_drivers 0.5 $sizing_slew_margin_pct $sizing_rounds $::env(DONT_USE) $::env(OUT_DIR)/eco_slew_violators.rpt] drivers resized for slew"
}
# ECO_SCRIPT_AT = extraction runs the fix script here, before the incremental route starts, as the
# stage did when variant f2 was made (flow/release.mk); see the default place below for why it moved.
set eco_script_early [expr {[info exists ::env(ECO_SCRIPT_AT)] && $::env(ECO_SCRIPT_AT) eq "extraction"}]
if {$eco_script_early && [info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
  source $::env(ECO_SCRIPT)
}

source $::env(FLOW_DIR_RSMP)/grt_setup.tcl
# ECO_LAYER_ADJUSTMENT, when set, replaces the flow's layer adjustments for the incremental route.
# The first global route left the centre channel over its capacity, so the incremental route sent
# rerouted nets round the SRAM rows (r22, and the sizing-only ECO on r23: 35 of 1,034 nets). The
# routed database shows that those nets fit along their old paths; with the full track capacity
# the incremental route may take them there, and the detour stop below still judges the guides.
if {[info exists ::env(ECO_LAYER_ADJUSTMENT)] && $::env(ECO_LAYER_ADJUSTMENT) ne ""} {
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer $::env(ECO_LAYER_ADJUSTMENT)
  }
  utl::info FLW 919 "ECO: layer adjustment $::env(ECO_LAYER_ADJUSTMENT) on met1 to met4 for the incremental route"
}
global_route -start_incremental
# ECO_SCRIPT: the fixes of one routed variant's last violations, cell by cell (eco/), on the
# extraction alone and before the placement estimate, so that the repairs below see them. They
# come after the incremental route has started, so that it sees every net they touch. A net that
# lies within one global-route cell gets no guide from the incremental route and the detailed
# router leaves it open: the test_mode port and a buffer 12 um from it (variants f2 and f3).
if {!$eco_script_early && [info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
  source $::env(ECO_SCRIPT)
}
# The resizer estimates the nets that it changes from placement: the guides in the database miss
# the diodes of the antenna round after detailed routing (RSZ-0074 on run full-r7's r8). The
# extraction is read again over that estimate for every other net.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
# The clock-leaf buffers and the SRAM clock delay cells (flow/clock_fixes.tcl), which the flow
# also places after the tree (flow/post_cts.tcl); here on the extraction, for what is left.
if {$sizing_only} {
  # repair_timing's sizing moves a cell's origin in this OpenROAD (ODB-0359 on a locked cell,
  # eco-plan on r23): the locked cells are freed for it, and those it left as they were are
  # locked again before the hold repair and the legalization.
  set locked_names [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      dict set locked_names [$inst getName] 1
      $inst setPlacementStatus PLACED
    }
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locked_names $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $insts_before $name] eq $now} {
      $inst setPlacementStatus LOCKED
    } else {
      incr moved
    }
  }
  utl::info FLW 917 "ECO: setup repair resized or moved $moved cells"
  repair_timing -hold -hold_margin $hold_margin -verbose
} elseif {$repairs} {
  source $::env(FLOW_DIR_RSMP)/clock_fixes.tcl
  rsmp_clock_fixes::leaf_buffers 0.20 sky130_fd_sc_hd__clkbuf_8 100.0 eco
  rsmp_clock_fixes::sram_delays core_clk 0.45 sky130_fd_sc_hd__clkbuf_4 6 eco

  # Slew and capacitance: after routing, 4,924 pins were over 0.5 ns at ss in sign-off (run
  # full-r7, r8), on long nets that the antenna diodes load further. On run full-r8's r10 this
  # stage's repair found 679 violations (it counts nets) where sign-off counted 2,696 pins, most
  # of them just over (median 0.54 ns). Sign-off's extraction sets the cuts' resistance and this
  # stage's does not, so the margins leave room for the difference.
  set repair_slew_margin_pct 20
  set repair_cap_margin_pct 20
  repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}
# A resized cell keeps its origin: left locked, the larger ones overlapped their neighbours and
# the row's tap cells (146 overlaps in variant r19's first attempt, found by the final placement
# check after three hours of routing). They are free to move in the legalization.
set resized_free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized_free
  }
}
utl::info FLW 965 "ECO: $resized_free resized cells free to move in legalization"
source $::env(FLOW_DIR_RSMP)/padding.tcl
foreach inst $spot_cells {
  dpl::set_padding_inst $inst $spot_padding_sites $spot_padding_sites
}
detailed_placement
# The spot padding only makes room in this legalization. Kept, it failed the final placement
# check where an antenna round put a diode beside a padded cell (DPL-0033, variant r16).
foreach inst $spot_cells {
  dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# the legal placement is checked here, before the long routing step, not only after the fill
check_placement -verbose
source $::env(FLOW_DIR_RSMP)/supplies.tcl
puts "after the repairs, on the extraction and the placement estimate of changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "pins over the slew limit: [sta::max_slew_violation_count]"
puts "pins over the capacitance limit: [sta::max_capacitance_violation_count]"
# ECO_PLAN_ONLY=1 stops here, to judge the repairs before the long routing step; nothing is written
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"} {
  utl::info FLW 985 "ECO: ECO_PLAN_ONLY is set: stopped before routing, no database written"
  exit 0
}

# every net whose pins changed, or that touches a new, moved or resized cell, loses its wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
dict for {name pins} [snapshot_nets $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name 1
  }
}
foreach name $spot_nets {
  dict set changed $name 1
}
# The tree's non-default rules come off for the incremental global routes ('signoff help closing',
# sky130hd at size: GRT-0183 on a clock net went away without them) and go back on before the
# detailed router runs (rsmp_ndr in flow/grt_setup.tcl): left off, the router broke the trunk's
# wide wires (variant r17: 12 trunk and spine nets open). The nets between the tap-matching cells
# and their taps carried the spines' double-width rule into the shorts that the router left at
# core_clk's tap 4 (runs full-r8 and full-r9): they stay without it and are routed again.
set ndr_off [rsmp_ndr::take_off]
set ndr_keep_off [dict create]
foreach {net rule} $::rsmp_ndr::saved {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkmatch_* [[$iterm getInst] getName]]} {
      dict set changed [$net getName] 1
      dict set ndr_keep_off [$net getName] 1
    }
  }
}
utl::info FLW 989 "ECO: non-default rule taken off $ndr_off nets for global routing"
# every net of the trunk's rule is routed again whole (rsmp_ndr::unroute_trunk in flow/grt_setup.tcl)
foreach net [rsmp_ndr::trunk_nets] {
  dict set changed [$net getName] 1
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 990 "ECO: [dict size $changed] nets changed, $destroyed routed ones unrouted"

global_route -end_incremental
# Changed nets whose guides reach far beyond their pins stop the stage before the long detailed
# route (flow/route_detours.tcl): such nets came out three to thirteen times slower than the
# repair had judged them (variants r19, r22).
source $::env(FLOW_DIR_RSMP)/route_detours.tcl
set detour_um 400.0
set detour_limit 10
if {[info exists ::env(ECO_DETOUR_LIMIT)] && $::env(ECO_DETOUR_LIMIT) ne ""} {
  set detour_limit $::env(ECO_DETOUR_LIMIT)
}
set changed_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend changed_nets $net }
}
set detours [rsmp_detours::over $changed_nets $detour_um]
foreach row [lrange $detours 0 19] {
  lassign $row excess pins guides name
  puts [format "detour: %-40s pins %.0f um, guides %.0f um (half-perimeters)" $name $pins $guides]
}
utl::info FLW 908 "ECO: [llength $detours] of [llength $changed_nets] changed nets have guides more than $detour_um um beyond their pins"
# ECO_DETOUR_GUIDES=box replaces the detoured nets' guides with boxes round their pins
# (rsmp_detours::box_guides) and routes them, instead of stopping.
if {[llength $detours] > 0 && [info exists ::env(ECO_DETOUR_GUIDES)] && $::env(ECO_DETOUR_GUIDES) eq "box"} {
  set boxed [rsmp_detours::box_guides [lmap row $detours {lindex $row 3}] met4]
  utl::info FLW 920 "ECO: guides of $boxed detoured nets replaced with boxes round their pins"
  set detours [rsmp_detours::over $changed_nets $detour_um]
  utl::info FLW 923 "ECO: [llength $detours] changed nets left with guides more than $detour_um um beyond their pins"
}
if {[llength $detours] > $detour_limit} {
  write_db $::env(OUT_DIR)/eco_detours.odb
  utl::error FLW 909 "ECO: [llength $detours] detoured nets, more than $detour_limit: not routed (database in eco_detours.odb)"
}
utl::info FLW 979 "ECO: non-default rule put back on [rsmp_ndr::put_back $ndr_keep_off] nets"
detailed_route -output_drc $::env(OUT_DIR)/eco_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Antenna rounds on the routed database: the flow's one round after detailed routing left 18 nets
# over the ratio in run full-r7 (variant r8), and rerouted nets can break the rule again.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  utl::info FLW 993 "ECO: antenna round $round"
  rsmp_ndr::take_off
  set repaired [repair_antennas]
  if {$repaired} {
    utl::info FLW 936 "ECO: trunk nets unrouted for the router: [rsmp_ndr::unroute_trunk]"
  }
  rsmp_ndr::put_back
  if {!$repaired} break
  # the router's markers after every pass, to read what a pass that stops converging is left with
  detailed_route -output_drc $::env(OUT_DIR)/eco_route_drc_antenna$round.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/eco_antennas.log
# the routed state before fill and the placement check, so that a failed check keeps the routes
write_db $::env(OUT_DIR)/eco_routed.odb
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
source $::env(FLOW_DIR_RSMP)/supplies.tcl
check_placement -verbose

write_db $::env(OUT)
