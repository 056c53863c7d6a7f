# After the tree: the tree builder puts each branch's first buffer at the centre of its sinks, so a
# root gate at the west edge drove 2.5 mm of wire itself (2.0 ns and a 2.7 ns slew at ss). Each
# branch's net gets a strong clock buffer beside its driver and repeaters at most a fixed distance
# apart on the straight way to its loads.

namespace eval rsmp_drive {
  variable buffer_cell sky130_fd_sc_hd__clkbuf_16
  # longest unbuffered run, um
  variable max_run_um 900.0

  proc loads_centre {net dbu} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 951 "clock net [$net getName] has no loads"
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }

  proc drive {net_name} {
    variable buffer_cell
    variable max_run_um
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 953 "clock net $net_name not found"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [loads_centre $net $dbu] to_x to_y
    set from_x [expr {[lindex [$driver getLocation] 0] / $dbu}]
    set from_y [expr {[lindex [$driver getLocation] 1] / $dbu}]
    set run [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {1 + int(floor($run / $max_run_um))}]
    # each insertion goes between the net's present driver and its loads, so the chain grows toward them
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
      set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
      set name "clkdrive_${net_name}_$stage"
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location [list $x $y] -buffer_name $name
    }
    utl::info FLW 952 [format "%s: %d clock buffers over %.0f um" $net_name $stages $run]
  }
}

foreach net_name {core_gclk core_gclk_ports core_fclk ing_gclk ing_gclk_ports ing_fclk} {
  rsmp_drive::drive $net_name
}
