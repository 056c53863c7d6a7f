# Two fixes to the built tree, used after the tree (flow/post_cts.tcl) and in the ECO stage
# (flow/eco_timing.tcl). Both read arrivals and slews from the timer as it stands, so the caller
# loads the parasitics first (placement estimate or extraction). The resizer re-estimates the
# nets that insert_buffer changes.

namespace eval rsmp_clock_fixes {
  # Clock leaves with a long wire: sign-off holds clock pins to 150 ps at tt. In run full-r8
  # (variant r10) eight register clock pins were over it, up to 200 ps (318 ps at ss), behind one
  # tap that drives a single far register and one leaf net that spans the ingest port registers.
  # The slow pins of each such net are grouped by place, each group within radius_um of its first
  # pin, and a buffer at the centre of each group drives it. One buffer at the centre of all seven
  # slow pins of ing_clk's leaf (run full-r9, r13) sat 400 um from two of them, which reached
  # 270 ps at tt and broke ing_clk's skew.
  proc leaf_buffers {slew_ns cell radius_um prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set slow_pins [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin slew_max] > $slew_ns} {
        dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    set index 0
    dict for {net_name pins} $slow_pins {
      # groups: {x0 y0 pins} with the first pin's place in microns
      set groups {}
      foreach pin $pins {
        # odb names escape the brackets of bus registers: convert, don't look up by name
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
          lassign [lindex $groups $g] x0 y0 members
          if {abs($x - $x0) + abs($y - $y0) <= $radius_um} {
            lset groups $g [list $x0 $y0 [concat $members [list [list $pin $x $y]]]]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $x $y [list [list $pin $x $y]]]
        }
      }
      foreach group $groups {
        set members [lindex $group 2]
        set xs 0.0
        set ys 0.0
        set group_pins {}
        foreach member $members {
          lassign $member pin x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          lappend group_pins $pin
        }
        set x [expr {$xs / [llength $members]}]
        set y [expr {$ys / [llength $members]}]
        insert_buffer -buffer_cell $cell -load_pins $group_pins -location [list $x $y] \
          -buffer_name ${prefix}_clock_leaf$index -net_name ${prefix}_clock_leaf${index}_net
        utl::info FLW 988 [format "%s at (%.1f, %.1f) um drives %d clock pins of %s" \
          $cell $x $y [llength $group_pins] $net_name]
        incr index
      }
    }
    return $index
  }

  # SRAM clock pins: each bank's clk0 and clk1 sit on the tool's tree below a tap with fewer
  # levels than the registers', and in run full-r8 (r10) they arrived 1.1 ns before the latest
  # register at ss (core_clk skew 1.456 ns against the plan's 0.6 ns). Delay cells in front of
  # each early pin bring it to within skew_ns of the latest register, one cell a round. The
  # margins that this spends, at r10's sign-off: SRAM read data to its registers 1.87 ns of setup
  # at ss, and the SRAM inputs 0.448 ns of hold at ff; the caller's repairs see the new arrivals.
  proc sram_delays {clock skew_ns cell max_cells prefix} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match *u_sram* [get_full_name $pin]]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    set target [expr {$latest - $skew_ns}]
    set pins [get_pins u_history/u_bank*/u_sram/clk*]
    if {[llength $pins] == 0} {
      utl::error FLW 987 "no SRAM clock pin found"
    }
    set total 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set first [get_property $pin arrival_max_rise]
      set added 0
      while {$added < $max_cells} {
        set arrival [get_property $pin arrival_max_rise]
        # the mean delay of one cell so far, and a first guess of 0.3 ns at ss
        set stage [expr {$added == 0 ? 0.3 : max(0.05, ($arrival - $first) / $added)}]
        if {$target - $arrival <= 0.5 * $stage} {
          break
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
          -buffer_name "${prefix}_sram_clk_[regsub -all {[^A-Za-z0-9]+} $name _]_$added"
        incr added
      }
      utl::info FLW 986 [format "%s: %d delay cells, arrival %.3f -> %.3f ns, target %.3f ns" \
        $name $added $first [get_property $pin arrival_max_rise] $target]
      incr total $added
    }
    return $total
  }
}
