# After the tree: each stoppable clock's gated and free-running branches to the same mean arrival at
# the slow corner (findings B2 and B3). The tree builder is given the branches as separate nets and
# does not balance them, so the earlier branch gets clock buffers at its root, one at a time, until
# the means lie within half a buffer's delay: each round adds as many cells as the gap holds, at the
# delay that the first cell showed. A free-running register far from the rest of its branch (the
# egr_tvalid force register at the east edge, which the tree put 2.6 ns behind its branch) then gets a
# line of its own from the twin gate, delayed to the gated branch's mean in the same way, and the port
# registers' own tree (flow/clock_ports.tcl) is delayed to the mean of the rest of its branch.

namespace eval rsmp_balance {
  variable delay_cell sky130_fd_sc_hd__clkbuf_4
  variable max_cells 40
  # a free-running sink this far from its twin gate gets its own line, um
  variable far_um 1500.0
  variable line_cell sky130_fd_sc_hd__clkbuf_16
  # longest unbuffered run on such a line, um
  variable max_run_um 900.0

  # register and macro clock pins below a net, through clock buffers and inverters
  proc sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } else {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    return $found
  }

  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  proc root_net {gate} {
    return [[[[ord::get_db_block] findInst $gate/u_cell] findITerm GCLK] getNet]
  }

  proc balance {gated free} {
    variable delay_cell
    variable max_cells
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    # one cell's delay, measured from the change that each round makes
    set stage 0.2
    set previous ""
    for {set added 0} {$added <= $max_cells} {} {
      estimate_parasitics -placement
      set gated_mean [mean_arrival [sinks [root_net $gated]]]
      set free_mean [mean_arrival [sinks [root_net $free]]]
      set gap [expr {$gated_mean - $free_mean}]
      if {$previous ne ""} {
        set stage [expr {abs($previous - $gap) / $cells}]
      }
      utl::info FLW 941 [format "%s %.3f ns, %s %.3f ns, gap %.3f ns" $gated $gated_mean $free $free_mean $gap]
      if {abs($gap) <= 0.5 * $stage} {
        return
      }
      set early [expr {$gap > 0 ? $free : $gated}]
      set location [[$block findInst $early/u_cell] getLocation]
      set cells [expr {$previous eq "" ? 1 : max(1, round(abs($gap) / $stage))}]
      for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $delay_cell -net [[root_net $early] getName] \
          -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
          -buffer_name "clkbalance_${early}_$added"
        incr added
      }
      set previous $gap
    }
    utl::error FLW 942 "$gated and $free not balanced within $max_cells cells"
  }

  proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }

  # sinks of the branch whose register lies farther than far_um from the gate
  proc far_sinks {gate} {
    variable far_um
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set gate_x [expr {[lindex [[$block findInst $gate/u_cell] getLocation] 0] / $dbu}]
    set far {}
    foreach pin [sinks [root_net $gate]] {
      set inst [$block findInst [file dirname $pin]]
      if {abs([lindex [$inst getLocation] 0] / $dbu - $gate_x) > $far_um} {
        lappend far $pin
      }
    }
    return $far
  }

  # a repeater line from the gate's output to one sink; returns the line's first net
  proc own_line {gate pin} {
    variable line_cell
    variable max_run_um
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set gate_inst [$block findInst $gate/u_cell]
    set sink [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    lassign [$gate_inst getLocation] from_x from_y
    lassign [[$sink getInst] getLocation] to_x to_y
    set run [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set stages [expr {1 + int(floor($run / $max_run_um))}]
    set name [string map {/ _ [ _ ] _ $ _} [file dirname $pin]]
    set net [root_net $gate]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $line_cell] "clkline_${name}_$stage"]
      $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
        [expr {int($from_y + $fraction * ($to_y - $from_y))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clkline_${name}_${stage}_net"]
      [$buffer findITerm X] connect $net
    }
    $sink disconnect
    $sink connect $net
    # the line's first net, behind the first buffer: delay cells go there
    return [[[$block findInst "clkline_${name}_0"] findITerm X] getNet]
  }

  # delay cells on a net until its group of sinks arrives, on the mean, with the target pins
  proc match {target pins net location} {
    variable delay_cell
    variable max_cells
    set stage 0.2
    set previous ""
    for {set added 0} {$added <= $max_cells} {} {
      estimate_parasitics -placement
      set gap [expr {[mean_arrival $target] - [mean_arrival $pins]}]
      if {$previous ne ""} {
        set stage [expr {abs($previous - $gap) / $cells}]
      }
      utl::info FLW 943 [format "%s (%d sinks): %.3f ns before the target mean" [$net getName] [llength $pins] $gap]
      if {$gap <= 0.5 * $stage} {
        if {$gap < -0.5 * $stage} {
          utl::warn FLW 945 [format "%s arrives %.3f ns after the target; delay cells cannot help" [$net getName] [expr {-$gap}]]
        }
        return
      }
      set cells [expr {$previous eq "" ? 1 : max(1, round($gap / $stage))}]
      for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
          -buffer_name "clkbalance_line_$added"
        incr added
      }
      set previous $gap
    }
    utl::error FLW 944 "[$net getName] not matched within $max_cells cells"
  }

  # the port registers' own tree (flow/clock_ports.tcl) to the mean of the rest of its branch
  proc ports_tree {gate net_name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set net [$block findNet $net_name]
    set ports [sinks $net]
    set rest {}
    foreach pin [sinks [root_net $gate]] {
      if {$pin ni $ports} {
        lappend rest $pin
      }
    }
    set location [[$block findInst ${net_name}_root] getLocation]
    set location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
    estimate_parasitics -placement
    # within half a delay cell (0.1 ns) the port tree is left as it is
    if {[mean_arrival $rest] + 0.1 >= [mean_arrival $ports]} {
      match $rest $ports $net $location
      return
    }
    # The port tree is the later one: the rest of the branch waits instead. Both hang on the net at
    # the end of the root line (flow/clock_drive.tcl); the first delay cell takes that net's other
    # loads, and the next ones go on the new net behind it.
    set shared [[[$block findInst ${net_name}_root] findITerm A] getNet]
    set loads {}
    foreach iterm [$shared getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${net_name}_root"} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] == 0} {
      utl::error FLW 946 "$gate: nothing but ${net_name}_root on [$shared getName]"
    }
    insert_buffer -buffer_cell $::rsmp_balance::delay_cell -net [$shared getName] -location $location \
      -buffer_name clkbalance_rest -load_pins [get_pins $loads]
    set behind [[$block findITerm [lindex $loads 0]] getNet]
    match $ports $rest $behind $location
  }

  proc far_lines {gated free} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set target [sinks [root_net $gated]]
    foreach pin [far_sinks $free] {
      set net [own_line $free $pin]
      set location [[$block findInst $free/u_cell] getLocation]
      match $target [list $pin] $net [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
    }
  }
}

rsmp_balance::ports_tree u_cg_core core_gclk_ports
rsmp_balance::ports_tree u_cg_ing ing_gclk_ports
rsmp_balance::balance u_cg_core u_cg_core_on
rsmp_balance::balance u_cg_ing u_cg_ing_on
rsmp_balance::far_lines u_cg_core u_cg_core_on
rsmp_balance::far_lines u_cg_ing u_cg_ing_on
