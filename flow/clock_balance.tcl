# After the tree: each stoppable clock's gated and free-running branches to the same mean arrival at
# the slow corner (findings B2 and B3). The tree builder is given the branches as separate nets and
# does not balance them, so the earlier branch gets clock buffers at its root, one at a time, until
# the means lie within half a buffer's delay: each round adds as many cells as the gap holds, at the
# delay that the first cell showed.

namespace eval rsmp_balance {
  variable delay_cell sky130_fd_sc_hd__clkbuf_4
  variable max_cells 40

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
}

rsmp_balance::balance u_cg_core u_cg_core_on
rsmp_balance::balance u_cg_ing u_cg_ing_on
