# Removal at the reset synchronizers, used after the tree (flow/post_cts.tcl). Each reset port
# reaches its synchronizers' clear pins and, through the test-mode bypass, every register of its
# domains. Shift mode times removal at the clear pins from the port, and the synchronizers' clocks
# arrive up to 0.7 ns (ss) after the mean that the port's arrival counts from, so the clear pins
# need up to about 0.9 ns (ss) or 0.35 ns (ff) more than the port's own wire. Left to hold repair,
# that delay went on the stem that the bypass gates share (run full-r9, variant r13: 2.4 ns, and
# the ports' 2 ns bound -1.20 ns at global route). Here each synchronizer's pair of clear pins gets
# delay cells of its own, one a round, until its removal slack reaches the margin, and the nets
# from the port to the clear pins are then held, so that hold repair adds nothing to them.
# The fast corner sets the count and the slow corner's bound (2 ns, recovery added) caps it. A
# clkdlybuf4s50 gives the most delay at ff for its delay at ss (0.30 and 0.76 ns, where a
# dlygate4sd1 gives 0.11 and 0.34 ns); with three dlygate4sd1 cells the bound was -0.67 ns at
# global route (variant r14). The flow's SDC carries no late arrival at the reset ports, so the
# bound is out of this view: max_cells caps the delay, and scripts/grt_timing.tcl reads the bound
# with the functional SDC after global route.

namespace eval rsmp_reset_branches {
  proc delay {margin_ns cell max_cells prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach pin [get_pins -hierarchical u_rst_sync_*/stage*/RESET_B] {
      regexp {^(u_rst_sync_[A-Za-z_]+)/} [get_full_name $pin] -> sync
      dict lappend groups $sync $pin
    }
    if {[dict size $groups] == 0} {
      utl::error FLW 984 "no reset synchronizer clear pin found"
    }
    set total 0
    dict for {sync pins} $groups {
      set xs 0.0
      set ys 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set location [list [expr {$xs / [llength $pins] / $dbu}] [expr {$ys / [llength $pins] / $dbu}]]
      set first [worst $pins slack_min]
      set added 0
      while {$added < $max_cells} {
        if {[worst $pins slack_min] >= $margin_ns} {
          break
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
          -buffer_name ${prefix}_${sync}_reset_delay$added -net_name ${prefix}_${sync}_reset_delay${added}_net
        incr added
      }
      set trimmed ""
      if {$added > 0} {
        set trimmed [trim $pins $margin_ns]
      }
      utl::info FLW 983 [format "%s: %d delay cells%s, removal slack %.3f -> %.3f ns" \
        $sync $added $trimmed $first [worst $pins slack_min]]
      incr total $added
    }
    # held only once every branch is in, since the synchronizers of one port share its stem
    foreach pin [concat {*}[dict values $groups]] {
      hold_path [sta::sta_to_db_pin $pin]
    }
    return $total
  }

  # Shift mode takes each register's clear from the port through the synchronizer's bypass gate
  # (rst_in_n and test_mode into one nand), and times removal there from the port. The registers'
  # clocks arrive up to 0.55 ns (ss) after the reference flop that the port's arrival counts from,
  # and the port reached u_traj/trj_ready 0.85 ns after it (run full-r9, variant r15: removal
  # -0.415 ns at ss, -0.154 ns at ff). One delay cell goes between the bypass gate and the output
  # gate. That net carries only the shift path: in func test_mode holds the gate's output high, so
  # neither the ports' 2 ns bound nor func recovery sees the cell, and shift recovery has a 40 ns
  # period. The bypass gate is the one combinational cell of the synchronizer with two or more
  # inputs, none of them driven from inside it.
  proc bypass {cell prefix} {
    set syncs [lsort -unique [lmap pin [get_pins -hierarchical u_rst_sync_*/stage*/RESET_B] {
      regsub {/.*$} [get_full_name $pin] {}
    }]]
    if {[llength $syncs] == 0} {
      utl::error FLW 985 "no reset synchronizer found"
    }
    set block [ord::get_db_block]
    foreach sync $syncs {
      set gates {}
      foreach inst [$block getInsts] {
        if {[string first "$sync/" [$inst getName]] != 0} {
          continue
        }
        # a foreign reset's first stage takes the port at its data pin: registers are not the gate
        if {[$inst findITerm CLK] ne "NULL"} {
          continue
        }
        set inputs 0
        set inside 0
        foreach term [$inst getITerms] {
          if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
          }
          incr inputs
          set driver [[$term getNet] getFirstOutput]
          if {$driver ne "NULL" && [string first "$sync/" [[$driver getInst] getName]] == 0} {
            incr inside
          }
        }
        if {$inputs >= 2 && $inside == 0} {
          lappend gates $inst
        }
      }
      if {[llength $gates] != 1} {
        utl::error FLW 986 "$sync: [llength $gates] bypass gates found, one expected"
      }
      set gate [lindex $gates 0]
      set out [[$gate getFirstOutput] getNet]
      set loads {}
      foreach term [$out getITerms] {
        if {[$term isInputSignal]} {
          lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
      }
      lassign [$gate getLocation] x y
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ${prefix}_${sync}_bypass_delay -net_name ${prefix}_${sync}_bypass_delay_net
      utl::info FLW 987 "$sync: delay cell behind bypass gate [$gate getName]"
    }
    return [llength $syncs]
  }

  # A foreign synchronizer (rtl/rsmp_rst_sync.sv, FOREIGN = 1) takes another domain's reset port at
  # its first stage's data pin. That pin hangs on the port's held stem, so hold repair leaves it
  # alone, and the flow's view times it from the port with no time outside, as shift mode does:
  # variant f1 missed that hold by 0.548 ns at ss in shift mode (sign-off, u_rst_sync_core_ing).
  # The data pin gets delay cells of its own, one a round, until its hold slack reaches the margin,
  # as far as the ports' func bound (2 ns, set_max_delay in the SDC) leaves setup slack.
  proc foreign_inputs {margin_ns cell max_cells prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set total 0
    foreach pin [get_pins -hierarchical u_rst_sync_*/stage1_q*/D] {
      set name [get_full_name $pin]
      regexp {^(u_rst_sync_[A-Za-z_]+)/} $name -> sync
      set iterm [sta::sta_to_db_pin $pin]
      # the own kind ties the data pin high; the foreign kind reaches a reset port back through
      # single-input cells (the port buffer, earlier delay cells)
      if {[reset_port $iterm] eq ""} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      set first [get_property $pin slack_min]
      set added 0
      while {$added < $max_cells && [get_property $pin slack_min] < $margin_ns} {
        set net [$iterm getNet]
        set was_held [$net isDoNotTouch]
        if {$was_held} {
          $net setDoNotTouch 0
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
          -buffer_name ${prefix}_${sync}_input_delay$added -net_name ${prefix}_${sync}_input_delay${added}_net
        if {$was_held} {
          $net setDoNotTouch 1
        }
        incr added
        if {[get_property $pin slack_max] < 0.0} {
          utl::warn FLW 891 [format "%s: the ports' bound missed by %.3f ns after %d delay cells" \
            $sync [get_property $pin slack_max] $added]
          break
        }
      }
      utl::info FLW 890 [format "%s: %d delay cells at the first stage's data pin, hold slack %.3f -> %.3f ns" \
        $sync $added $first [get_property $pin slack_min]]
      hold_path $iterm
      incr total $added
    }
    return $total
  }

  # the reset port that drives a pin back through single-input cells, or ""
  proc reset_port {iterm} {
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[string match *_rst_n [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inputs {}
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }

  # The holds end at the flow's first antenna repair (flow/grt_setup.tcl). An ECO's hold repair
  # then put a 1.16 ns dlygate4sd3 into two reset branches of variant f2, and the ports' func bound
  # missed by 0.864 ns: the ECO holds the branches again before it repairs. Returns the pins held.
  proc hold_all {} {
    set pins [get_pins -hierarchical u_rst_sync_*/stage*/RESET_B]
    foreach pin [get_pins -hierarchical u_rst_sync_*/stage1_q*/D] {
      if {[reset_port [sta::sta_to_db_pin $pin]] ne ""} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      hold_path [sta::sta_to_db_pin $pin]
    }
    return [llength $pins]
  }

  # every net from the clear pin back through single-input cells to the port
  proc hold_path {iterm} {
    while {1} {
      set net [$iterm getNet]
      $net setDoNotTouch 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return
      }
      set inputs {}
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        return
      }
      set iterm [lindex $inputs 0]
    }
  }

  # The last delay cell of a branch overshoots: in r18, u_rst_sync_core's second clkdlybuf4s50 took
  # removal from -0.801 to +0.371 ns against a margin of 0.15 ns (placement estimate), and at ss the
  # same cells left func recovery from core_rst_n 0.011 ns short (sign-off). The cell nearest the
  # clear pins is swapped for the weakest of the same family that still keeps the margin; the
  # family shares one footprint. Returns a note for the log, empty when nothing was swapped.
  variable trim_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1}
  proc trim {pins margin_ns} {
    variable trim_cells
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set original [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__clkdlybuf4s*_1 $original]} {
      # no delay cell of the family drives the clear pins (none was needed)
      return ""
    }
    set kept $original
    foreach cell $trim_cells {
      replace_cell [$inst getName] $cell
      if {[worst $pins slack_min] < $margin_ns} {
        replace_cell [$inst getName] $kept
        break
      }
      set kept $cell
    }
    if {$kept eq $original} {
      return ""
    }
    return ", the last one $kept"
  }

  # The same trim on a routed database (flow/eco_timing.tcl), for each synchronizer whose clear
  # pins a delay cell of the family drives. Returns the number of cells swapped.
  proc trim_all {margin_ns} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical u_rst_sync_*/stage*/RESET_B] {
      regexp {^(u_rst_sync_[A-Za-z_]+)/} [get_full_name $pin] -> sync
      dict lappend groups $sync $pin
    }
    set swapped 0
    dict for {sync pins} $groups {
      set first [worst $pins slack_min]
      set note [trim $pins $margin_ns]
      if {$note ne ""} {
        incr swapped
      }
      utl::info FLW 980 [format "%s: removal slack %.3f -> %.3f ns%s" $sync $first [worst $pins slack_min] $note]
    }
    # the branches share their port's stem, so a later swap can move an earlier branch's slack
    dict for {sync pins} $groups {
      if {[worst $pins slack_min] < $margin_ns} {
        utl::warn FLW 968 [format "%s: removal slack %.3f ns below the margin after the trims" $sync [worst $pins slack_min]]
      }
    }
    return $swapped
  }

  proc worst {pins property} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin $property]
    }
    return [tcl::mathfunc::min {*}$values]
  }
}
