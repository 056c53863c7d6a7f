# After the tree: the taps of each stoppable clock (flow/clock_trunk.tcl) to one arrival. Each tap's
# tree depth follows its number of sinks, so a small tap (the free-running branch's, or a slab with
# few registers) arrives early. Every tap whose sinks' mean arrival at ss lies more than half a delay
# cell before the latest gated tap of its clock gets delay cells in front of the tap, one round at a
# time, each round adding as many whole cells as the gap holds at the delay measured so far. This matches the gated and free-running branches (findings B2 and B3) as well as the slabs.

namespace eval rsmp_match {
  variable delay_cell sky130_fd_sc_hd__clkbuf_4
  variable max_cells 12
  # first guess of one delay cell's delay at ss, ns
  variable first_stage_ns 0.2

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
    if {[llength $pins] == 0} {
      utl::error FLW 946 "tap match: a tap with no sinks"
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  # tap nets of one root net: <root>_tap<slab>_net
  proc taps {root} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      if {[regexp "^${root}_tap\[0-9\]+_net\$" [$net getName]]} {
        lappend found $net
      }
    }
    if {[llength $found] == 0} {
      utl::error FLW 947 "tap match: no taps of $root"
    }
    return $found
  }

  proc tap_means {nets} {
    set means {}
    foreach net $nets {
      lappend means [mean_arrival [sinks $net]]
    }
    return $means
  }

  # One delay cell right before the tap buffer's input, where it drives that input alone: behind the
  # tap it would drive the tree's roots and their wire, and one cell there took 0.5 ns at ss. The
  # spine net is held from repair (dont_touch), so the hold is lifted for the insertion. The new
  # net between the cell and the tap is a few microns long and takes no double-width rule: with
  # the spine's rule inherited, the router left shorts to the rails among these cells at tap 4
  # of core_clk (runs full-r8 and full-r9).
  proc delay_tap {tap location name} {
    variable delay_cell
    set input [$tap findITerm A]
    set net [[$input getNet] getName]
    set held [$input getNet]
    set was_held [$held isDoNotTouch]
    if {$was_held} {
      unset_dont_touch [get_nets $net]
    }
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins "[$tap getName]/A"] \
      -location $location -buffer_name $name
    [[$tap findITerm A] getNet] setNonDefaultRule NULL
    if {$was_held} {
      set_dont_touch [get_nets $net]
    }
  }

  # gated: the gated branch's root net; free: the free-running one's
  proc match {gated free} {
    variable delay_cell
    variable max_cells
    variable first_stage_ns
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set target [tcl::mathfunc::max {*}[tap_means [taps $gated]]]
    foreach net [concat [taps $gated] [taps $free]] {
      set stage $first_stage_ns
      set added 0
      set driver [[lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getInst]
      lassign [$driver getLocation] x y
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      estimate_parasitics -placement
      set first_gap [expr {$target - [mean_arrival [sinks $net]]}]
      set gap $first_gap
      while 1 {
        if {$added > 0} {
          # the mean delay of the cells added so far; the first cell, which drives the tree, is the slowest
          set stage [expr {max(0.05, ($first_gap - $gap) / $added)}]
        }
        if {$gap <= 0.5 * $stage} {
          utl::info FLW 948 [format "%s: %d delay cells, %.3f ns before the latest tap" [$net getName] $added $gap]
          break
        }
        if {$added >= $max_cells} {
          utl::error FLW 949 [format "%s still %.3f ns early after %d delay cells" [$net getName] $gap $added]
        }
        # one cell at first; then as many as fit the gap whole, so that a round never overshoots by a cell
        set cells [expr {$added == 0 ? 1 : min($max_cells - $added, max(1, int(floor($gap / $stage))))}]
        for {set cell 0} {$cell < $cells} {incr cell} {
          delay_tap $driver $location "clkmatch_[$net getName]_$added"
          incr added
        }
        estimate_parasitics -placement
        set gap [expr {$target - [mean_arrival [sinks $net]]}]
      }
    }
    utl::info FLW 950 [format "%s and %s: taps matched to %.3f ns at ss" $gated $free $target]
  }
}

rsmp_match::match core_gclk core_fclk
rsmp_match::match ing_gclk ing_fclk
