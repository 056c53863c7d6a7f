# Procedures shared by the ECO fix scripts in eco/ from f4_fixes.tcl on: cells and pins by name,
# buffers in and out, delay cells in front of a clock tap, a net's loads split into groups.
# Sourced by each fix script, which flow/eco_timing.tcl sources in turn (ECO_SCRIPT).
set fix_block [ord::get_db_block]
set fix_dbu [expr {double([$fix_block getDbUnitsPerMicron])}]
# one clock delay cell in front of a tap: 0.19 ns at ss, as the flow's tap matching uses
set fix_delay_cell sky130_fd_sc_hd__clkbuf_4

proc fix_inst {name} {
  set inst [$::fix_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 860 "ECO fix: instance $name not found"
  }
  return $inst
}

proc fix_location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::fix_dbu}] [expr {$y / $::fix_dbu}]]
}

# Delay cells right before a tap buffer's input, as flow/trunk_match.tcl places them; the trunk
# net is held from repair (dont_touch), so the hold is lifted for the insertion.
proc fix_delay_tap {tap_name cells} {
  set tap [fix_inst $tap_name]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [[$tap findITerm A] getNet]
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    insert_buffer -buffer_cell $::fix_delay_cell -net [$net getName] -load_pins [get_pins "$tap_name/A"] \
      -location [fix_location $tap] -buffer_name eco_match_${tap_name}_$cell -net_name eco_match_${tap_name}_${cell}_net
    [[$tap findITerm A] getNet] setNonDefaultRule NULL
    if {$held} { $net setDoNotTouch 1 }
  }
}

# A buffer or clock delay cell taken out: its output's loads go back on its input net.
proc fix_remove_buffer {name} {
  set inst [fix_inst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set held [$in_net isDoNotTouch]
  if {$held} { $in_net setDoNotTouch 0 }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {$held} { $in_net setDoNotTouch 1 }
}

proc fix_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 864 "ECO fix: pin $name not found in the timing graph"
  }
  return $pin
}

# the input pins on a net, each as {pin x y} in um
proc fix_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [fix_location $inst] x y
    lappend loads [list [fix_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $x $y]
  }
  return $loads
}

# Loads of a net split along y into groups of at most group_size, each group behind a buffer at
# its centre; the driver then drives only the buffers.
proc fix_split_net {net_name group_size cell} {
  set net [$::fix_block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 865 "ECO fix: net $net_name not found"
  }
  set loads [lsort -real -index 2 [fix_loads $net]]
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
  set stem [string map {/ _ \\ {} [ {} ] {}} $net_name]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set xs 0.0
    set ys 0.0
    set pins {}
    foreach member $members {
      lassign $member pin x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      lappend pins $pin
    }
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]] \
      -buffer_name eco_split_${stem}_$group -net_name eco_split_${stem}_${group}_net
  }
  return $groups
}

# the cell and pin that drive a net, as {inst mterm_name}
proc fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 866 "ECO fix: net [$net getName] has no driving cell"
}

# The register behind a net, through any buffers between: a fix that takes a register's output
# at another pin checks first that the pin carries what it expects.
proc fix_source_register {net} {
  while 1 {
    lassign [fix_driver $net] inst pin
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A new gate: pins is a list of {pin net} pairs, the output's net included; placed at location
# (um) for the ECO's legalization to move it to the nearest free sites.
proc fix_new_gate {name master_name pins location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 867 "ECO fix: cell $master_name not found"
  }
  set inst [odb::dbInst_create $::fix_block $master $name]
  foreach {pin net} [concat {*}$pins] {
    [$inst findITerm $pin] connect $net
  }
  lassign $location x y
  $inst setLocation [expr {int($x * $::fix_dbu)}] [expr {int($y * $::fix_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# the centre of a list of instances, in um
proc fix_centre {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [fix_location $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}
