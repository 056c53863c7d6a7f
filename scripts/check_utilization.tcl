# Starting and final utilization (finding B4).
# openroad -exit scripts/check_utilization.tcl, with ODB (a placed database), SYNTH_ODB (the synthesized
# netlist that sized the floorplan) and CONFIG (the flow's settings) in the environment

set utilization_tolerance_pct 1.0
set final_limit_pct 68.0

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

# Physical-only masters (fill, decap, tap) have supply pins and no signal pin.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

proc um2 {area dbu} { return [expr {double($area) / ($dbu * $dbu)}] }

# Sums instance areas of a block: standard cells with a function, physical-only cells and macros.
proc block_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0 cell_um2 0.0 physicals 0 physical_um2 0.0 macros 0 macro_um2 0.0 unplaced 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {[$master getWidth] * [$master getHeight]}] $dbu]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[physical_only $master]} {
      set kind physical
    } else {
      set kind cell
    }
    dict incr areas ${kind}s
    dict set areas ${kind}_um2 [expr {[dict get $areas ${kind}_um2] + $area}]
    if {![$inst isPlaced]} { dict incr areas unplaced }
  }
  return $areas
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um2 [um2 [$core area] $dbu]
if {$core_um2 <= 0} {
  puts "FAIL  $::env(ODB) has no core area"
  exit 1
}

# the flow's CORE_UTILIZATION
set target ""
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+CORE_UTILIZATION\s*\??=\s*([0-9.]+)} $line -> target
}
close $config
if {$target eq ""} {
  puts "FAIL  no CORE_UTILIZATION in $::env(CONFIG)"
  exit 1
}

# starting figure, as initialize_floorplan -utilization counts it: every netlist instance over the core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_chip [$synth_db getChip]
if {$synth_chip eq "NULL"} {
  puts "FAIL  $::env(SYNTH_ODB) holds no design"
  exit 1
}
set synth [block_areas [$synth_chip getBlock]]
if {[dict get $synth cells] == 0} {
  puts "FAIL  $::env(SYNTH_ODB) holds no standard cells"
  exit 1
}

set final [block_areas $block]
if {[dict get $final cells] == 0} {
  puts "FAIL  $::env(ODB) holds no standard cells"
  exit 1
}

# free area: the core less the macros' footprints within it
set macro_in_core_um2 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set macro_in_core_um2 [expr {$macro_in_core_um2 + [um2 [expr {$dx * $dy}] $dbu]}]
  }
}
set free_um2 [expr {$core_um2 - $macro_in_core_um2}]

puts [format "core %.1f x %.1f um = %.0f um2, macros %.0f um2, free %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_um2 $macro_in_core_um2 $free_um2]
puts [format "%-12s %8s %12s %8s %12s %8s %12s" database cells "cells um2" macros "macros um2" physical "physical um2"]
foreach {name areas} [list synthesized $synth final $final] {
  puts [format "%-12s %8d %12.0f %8d %12.0f %8d %12.0f" $name [dict get $areas cells] [dict get $areas cell_um2] \
    [dict get $areas macros] [dict get $areas macro_um2] [dict get $areas physicals] [dict get $areas physical_um2]]
}

set starting_pct [expr {100.0 * ([dict get $synth cell_um2] + [dict get $synth macro_um2]) / $core_um2}]
verdict [expr {abs($starting_pct - $target) <= $utilization_tolerance_pct}] starting_utilization \
  [format "%.2f%% (synthesized cells and macros over the core), CORE_UTILIZATION %s%% +-%.1f" \
    $starting_pct $target $utilization_tolerance_pct]

set unplaced [dict get $final unplaced]
verdict [expr {$unplaced == 0}] placed "$unplaced instances not placed in $::env(ODB)"

set final_pct [expr {100.0 * [dict get $final cell_um2] / $free_um2}]
verdict [expr {$final_pct <= $final_limit_pct}] final_utilization \
  [format "%.2f%% (cells without fill, decap or tap over the free area), limit %.1f%%" $final_pct $final_limit_pct]

if {$failures > 0} {
  puts "utilization check: $failures failures"
  exit 1
}
puts "utilization check: all figures within their limits"
