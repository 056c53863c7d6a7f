# IR feed points at both ends of each met5 strap, where the chip grid meets the strip.
# openroad -exit scripts/ir_sources.tcl, with ODB and OUT in the environment; OUT gets one
# sources line per supply net for the [power] table of the sign-off configuration.

set strap_layer met5

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Straps by net and track. A strap cut into pieces along its length is joined again, so that
# only its two outer ends count.
proc net_straps {net} {
  global strap_layer
  set tracks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      if {[$box getWireShapeType] ne "STRIPE"} continue
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      if {$horizontal} {
        set track [list h [$box yMin] [$box yMax]]
        set span [list [$box xMin] [$box xMax]]
      } else {
        set track [list v [$box xMin] [$box xMax]]
        set span [list [$box yMin] [$box yMax]]
      }
      dict lappend tracks $track $span
    }
  }
  set straps {}
  dict for {track spans} $tracks {
    set joined {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $joined] > 0 && $low <= [lindex $joined end 1]} {
        lset joined end 1 [expr {max($high, [lindex $joined end 1])}]
      } else {
        lappend joined [list $low $high]
      }
    }
    foreach span $joined { lappend straps [concat $track $span] }
  }
  return $straps
}

# Each end point sits half the strap's width inside its end, so that it lies on the metal.
proc strap_ends {strap} {
  lassign $strap direction side_low side_high low high
  set middle [expr {($side_low + $side_high) / 2.0}]
  set inset [expr {($side_high - $side_low) / 2.0}]
  set first [expr {$low + $inset}]
  set last [expr {$high - $inset}]
  if {$direction eq "h"} {
    return [list [list $first $middle] [list $last $middle]]
  }
  return [list [list $middle $first] [list $middle $last]]
}

# Both ends of a strap must sit on the die's edge, where the chip grid meets the strip.
proc reaches_edges {strap} {
  set die [[ord::get_db_block] getDieArea]
  lassign $strap direction side_low side_high low high
  if {$direction eq "h"} {
    return [expr {$low == [$die xMin] && $high == [$die xMax]}]
  }
  return [expr {$low == [$die yMin] && $high == [$die yMax]}]
}

set failures 0
set lines {}
puts [format "%-8s %-7s %7s %7s %12s %12s %7s" net type straps points "from um" "to um" short]
foreach type {POWER GROUND} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne $type} continue
    set straps [net_straps $net]
    if {[llength $straps] == 0} continue
    incr found
    set points {}
    set lows {}
    set highs {}
    set short 0
    foreach strap $straps {
      if {![reaches_edges $strap]} { incr short }
      foreach end [strap_ends $strap] {
        lassign $end x y
        lappend points [format {["%s", %.3f, %.3f]} $strap_layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
      lappend lows [lindex $strap 3]
      lappend highs [lindex $strap 4]
    }
    puts [format "%-8s %-7s %7d %7d %12.3f %12.3f %7d" [$net getName] $type [llength $straps] [llength $points] \
      [expr {[tcl::mathfunc::min {*}$lows] / $dbu}] [expr {[tcl::mathfunc::max {*}$highs] / $dbu}] $short]
    if {$short > 0} {
      puts "FAIL  $short $strap_layer straps of [$net getName] end short of the die's edges"
      incr failures
    }
    lappend lines "sources.[$net getName] = \[[join $points {, }]\]"
  }
  if {$found == 0} {
    puts "FAIL  no $type net has a $strap_layer strap"
    incr failures
  }
}

if {$failures > 0} {
  puts "IR sources: $failures failures"
  exit 1
}
set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
puts "IR sources: written to $::env(OUT)"
