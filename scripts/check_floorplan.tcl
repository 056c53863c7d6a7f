# Holds a placed database and the flow's settings to the plan's floorplan targets.
# Usage: ODB=... SYNTH_STAT=... CONFIG=flow/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl
# Exits 1 on the first summary with a failure; every rule prints PASS or FAIL.

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set target_utilization 46.0
set utilization_tolerance 1.0
set target_aspect 4.0
set aspect_tolerance 0.1
set bank_columns 4
set west_zone_um 700.0
set east_zone_um 3610.0
set macro_zone_margin_um 60.0
set keepout_um 5.0
set top_signal_layer met4

set failures 0
proc verdict {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr failures
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }

# outline and starting utilization: synthesized cells and SRAMs over the core, as ORFS counts it
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set synth_area ""
set stat [open $::env(SYNTH_STAT)]
foreach line [split [read $stat] "\n"] {
  if {[regexp {Chip area for top module '\\rsmp':\s+([0-9.]+)} $line -> area]} { set synth_area $area }
}
close $stat
if {$synth_area eq ""} {
  verdict 0 utilization "no top-module area in $::env(SYNTH_STAT)"
} else {
  set utilization [expr {100.0 * $synth_area / ($core_w * $core_h)}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% (cells and SRAMs %.0f um2 over core %.0f x %.0f um)" $utilization $synth_area $core_w $core_h]
}
set aspect [expr {$core_w / $core_h}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect [format "%.3f : 1" $aspect]

# SRAMs: two rows of four, south row R0, north row MX, inside the macro zone, fixed
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} { lappend banks $inst }
}
verdict [expr {[llength $banks] == 2 * $bank_columns}] sram_count "[llength $banks] instances of $sram"
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {u_bank([0-9]+)} $name -> number]} {
    verdict 0 sram_name "$name is not inside a u_bankN wrapper"
    continue
  }
  set north [expr {$number >= $bank_columns}]
  set want [expr {$north ? "MX" : "R0"}]
  set side_ok [expr {$north ? [$box yMin] > $core_mid_y : [$box yMax] < $core_mid_y}]
  set x_lo [expr {[um [$box xMin]] - [um [$core xMin]]}]
  set x_hi [expr {[um [$box xMax]] - [um [$core xMin]]}]
  set zone_ok [expr {$x_lo >= $west_zone_um - $macro_zone_margin_um && $x_hi <= $east_zone_um + $macro_zone_margin_um}]
  verdict [expr {[$inst getOrient] eq $want && $side_ok}] sram_orientation "$name [$inst getOrient], [expr {$north ? "north" : "south"}] row"
  verdict $zone_ok sram_zone [format "%s from x = %.1f to %.1f um" $name $x_lo $x_hi]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] sram_fixed "$name [$inst getPlacementStatus]"
}

# keep-outs: no standard cell within the halo of an SRAM
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach bank $banks {
    set box [$bank getBBox]
    set halo [expr {$keepout_um * $dbu}]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] lies within $keepout_um um of [$bank getName]" }
    }
  }
}
verdict [expr {$intruders == 0}] keepout "$intruders standard cells within $keepout_um um of an SRAM"

# pins: short edges only, egress east, everything else west, interfaces in the plan's order
set die [$block getDieArea]
set groups {reg_ clkstop_ {core_clk ing_clk cfg_clk core_rst_n ing_rst_n cfg_rst_n} trj_ ing_ {scan_ test_mode}}
proc group_of {name groups} {
  set index 0
  foreach group $groups {
    foreach prefix $group {
      if {[string match "${prefix}*" $name]} { return $index }
    }
    incr index
  }
  return -1
}
set misplaced 0
array set lowest {}
array set highest {}
set lane_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    verdict 0 pin_placed "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  set on_east [expr {[$box xMax] == [$die xMax]}]
  set want_east [string match "egr_*" $name]
  if {($want_east && !$on_east) || (!$want_east && !$on_west)} {
    incr misplaced
    puts "      $name is not on the [expr {$want_east ? "east" : "west"}] edge"
  }
  if {[lsearch {met1 met2 met3 met4} $layer] < 0} {
    incr misplaced
    puts "      $name is on $layer"
  }
  if {!$want_east} {
    set group [group_of $name $groups]
    if {![info exists lowest($group)] || $y < $lowest($group)} { set lowest($group) $y }
    if {![info exists highest($group)] || $y > $highest($group)} { set highest($group) $y }
  } elseif {[regexp {egr_tdata\[([0-9]+)\]} $name -> bit]} {
    lappend lane_y [list [expr {$bit / 24}] $y]
  }
}
verdict [expr {$misplaced == 0}] pin_sides "$misplaced ports off their edge or above $top_signal_layer"
set order_ok 1
for {set group 1} {$group < [llength $groups]} {incr group} {
  set above [expr {$group - 1}]
  if {![info exists lowest($above)] || ![info exists highest($group)] || $highest($group) >= $lowest($above)} {
    set order_ok 0
    puts "      [lindex $groups $group] is not south of [lindex $groups $above]"
  }
}
verdict $order_ok pin_order_west "register, clock stop, clocks and resets, trajectory, ingest, test from north to south"
set lane_ok 1
foreach a $lane_y {
  foreach b $lane_y {
    if {[lindex $a 0] < [lindex $b 0] && [lindex $a 1] <= [lindex $b 1]} { set lane_ok 0 }
  }
}
verdict [expr {$lane_ok && [llength $lane_y] == 96}] pin_order_east "egress lane 0 northmost ([llength $lane_y] data pins)"

# routing layers: the flow's limit and no signal wire above it
set config [open $::env(CONFIG)]
set max_layer ""
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
verdict [expr {$max_layer eq $top_signal_layer}] routing_layers "MAX_ROUTING_LAYER is '$max_layer'"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] eq "met5"} { incr high_wires; break }
  }
}
verdict [expr {$high_wires == 0}] signal_wires "$high_wires signal nets with met5 wires"

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all rules met"
