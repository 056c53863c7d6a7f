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
      utl::info FLW 983 [format "%s: %d delay cells, removal slack %.3f -> %.3f ns" \
        $sync $added $first [worst $pins slack_min]]
      incr total $added
    }
    # held only once every branch is in, since the synchronizers of one port share its stem
    foreach pin [concat {*}[dict values $groups]] {
      hold_path [sta::sta_to_db_pin $pin]
    }
    return $total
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

  proc worst {pins property} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin $property]
    }
    return [tcl::mathfunc::min {*}$values]
  }
}
