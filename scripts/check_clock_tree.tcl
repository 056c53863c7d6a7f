# Clock insertion delay and skew per clock and branch at one corner (findings B2 and B3).
# openroad -exit scripts/check_clock_tree.tcl from the project's root, with ODB, CORNER (ss, tt or ff),
# SRAM_LIB, SDC and optionally SPEF (that corner's extraction) in the environment

array set corner_lib {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}

# Wire scaling of the platform's nominal layer RC for placement estimates, from the kit's OpenRCX
# max and min rules against its nominal ones (metal resistance about +33/-25%, capacitance of an
# isolated wire about +8/-8%). A SPEF replaces the estimate.
array set resistance_scale {ss 1.33 tt 1.0 ff 0.75}
array set capacitance_scale {ss 1.08 tt 1.0 ff 0.92}

# caps in ns, from the plan's clock budgets
array set insertion_cap {core_clk 3.5 ing_clk 3.0 cfg_clk 3.0}
array set skew_cap {core_clk 0.6 ing_clk 0.5 cfg_clk 0.5}

# branches by root gate instance; a clock with no gate has one branch from its port
array set branch_gates {
  core_clk {gated u_cg_core/u_cell free u_cg_core_on/u_cell}
  ing_clk {gated u_cg_ing/u_cell free u_cg_ing_on/u_cell}
  cfg_clk {}
}
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_4}
set max_path_cells 100

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

set corner $::env(CORNER)
if {![info exists corner_lib($corner)]} {
  puts "FAIL  unknown CORNER '$corner' (ss, tt or ff)"
  exit 1
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$corner_lib($corner).lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Insertion and skew are tree figures, so the SDC's on-chip variation derates are taken off.
unset_timing_derate

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  # setRC.tcl calls set_layer_rc per layer and via; each call is scaled to the corner on its way
  rename set_layer_rc set_layer_rc_nominal
  proc set_layer_rc {args} {
    set scaled {}
    foreach {key value} $args {
      if {$key eq "-resistance"} { set value [expr {$value * $::resistance_scale($::corner)}] }
      if {$key eq "-capacitance"} { set value [expr {$value * $::capacitance_scale($::corner)}] }
      lappend scaled $key $value
    }
    set_layer_rc_nominal {*}$scaled
  }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, R x$resistance_scale($corner), C x$capacitance_scale($corner)"
}

# a SPEF alone does not build the timing graph, and arrivals read before it crash the timer
sta::find_timing_cmd 1
set block [ord::get_db_block]

set clock_drivers [dict create]

# Walks from a clock pin up to the port. Returns the instances passed, nearest first, or an error
# for a cell that is neither a buffer, an inverter nor a root gate.
proc clock_path {iterm} {
  set passed {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} { error "clock path is not connected" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_drivers [$bterm getName] 1
        return $passed
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    dict set ::clock_drivers [string map {\\ {}} "[$inst getName]/[[$driver getMTerm] getName]"] 1
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
    }
    if {[$master getName] in $::clock_gate_masters} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[llength $inputs] != 1} {
      error "[$inst getName] ([$master getName]) is on a clock path and is not a buffer or inverter"
    }
    lappend passed [$inst getName]
    set net [[lindex $inputs 0] getNet]
    if {[llength $passed] > $::max_path_cells} { error "clock path through [$inst getName] does not end at a port" }
  }
}

puts "clock tree at $corner ($corner_lib($corner)), $parasitics, propagated clocks, no derates"
puts "depth: buffers and inverters between the root gate (or the port) and the sink"
puts [format "%-9s %-7s %6s %6s %8s %8s %8s %8s" clock branch sinks depth "min ns" "max ns" "mean ns" "skew ns"]

foreach clock {core_clk ing_clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "$clock: no such clock in the SDC"
    continue
  }

  # Insertion counts from the clock's port. The SDC's driving cell sets the slew there.
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    fail "$clock: [llength $sources] source pins, one port expected"
    continue
  }
  set port_pin [lindex $sources 0]
  set source_arrival [get_property $port_pin arrival_max_rise]
  set source_slew [get_property $port_pin slew_max]

  # Sinks: register clock pins and the SRAMs' clock pins on this clock. all_registers finds an
  # SRAM only through its Liberty checks, so its clock pins are added by name too, once.
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macro_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
        dict set sinks [get_full_name $pin] $pin
        incr macro_pins
      }
    }
  }
  set sinks [dict values $sinks]
  if {[llength $sinks] == 0} {
    fail "$clock: no register or SRAM clock pin found"
    continue
  }

  array unset arrivals
  array unset levels
  set unbuffered 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      fail "$clock: $name is not in the database"
      continue
    }
    if {[catch {clock_path $iterm} passed]} {
      fail "$clock: $name: $passed"
      continue
    }
    set branch root
    set below_gate 0
    foreach inst $passed {
      set gate [lsearch -exact $branch_gates($clock) $inst]
      if {$gate > 0} {
        set branch [lindex $branch_gates($clock) [expr {$gate - 1}]]
        break
      }
      incr below_gate
    }
    if {$below_gate == 0} { incr unbuffered }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e10} {
      fail "$clock: no clock arrival at $name"
      continue
    }
    set arrival [expr {$arrival - $source_arrival}]
    lappend arrivals($branch) $arrival
    lappend arrivals(all) $arrival
    lappend levels($branch) $below_gate
    lappend levels(all) $below_gate
  }

  # a built tree buffers every sink below its root gate or port
  if {$unbuffered > 0} {
    fail "$clock: $unbuffered sinks hang straight on a root gate or the port; no tree is built"
  }
  set expected [expr {[llength $branch_gates($clock)] > 0 ? [dict keys $branch_gates($clock)] : {root}}]
  foreach branch $expected {
    if {![info exists arrivals($branch)]} { fail "$clock: branch $branch has no sinks" }
  }
  if {[info exists arrivals(root)] && [llength $branch_gates($clock)] > 0} {
    fail "$clock: [llength $arrivals(root)] sinks reach the port through neither root gate"
  }
  if {![info exists arrivals(all)]} continue

  foreach branch [concat $expected all] {
    if {![info exists arrivals($branch)]} continue
    set values [lsort -real $arrivals($branch)]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set depth [lindex [lsort -integer $levels($branch)] end]
    puts [format "%-9s %-7s %6d %6d %8.3f %8.3f %8.3f %8.3f" $clock $branch [llength $values] $depth \
      $low $high $mean [expr {$high - $low}]]
  }
  puts [format "          %s: port slew %.3f ns, %d SRAM clock pins among the sinks" $clock $source_slew $macro_pins]

  # caps across both branches together: the last row is every sink
  if {$high > $insertion_cap($clock)} {
    fail [format "%s: insertion %.3f ns, cap %.1f ns" $clock $high $insertion_cap($clock)]
  }
  if {$high - $low > $skew_cap($clock)} {
    fail [format "%s: skew %.3f ns, cap %.1f ns" $clock [expr {$high - $low}] $skew_cap($clock)]
  }
}

# Every clock net must carry the SPEF's parasitics; a net left out would time as a bare pin.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated 0
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[dict exists $clock_drivers [string trim $line]]} { incr unannotated }
  }
  if {$unannotated > 0} { fail "$unannotated clock nets have no parasitics in $::env(SPEF)" }
}

if {$failures > 0} {
  puts "clock tree check at $corner: $failures failures"
  exit 1
}
puts "clock tree check at $corner: every clock within its caps"
