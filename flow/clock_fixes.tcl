# Two fixes to the built tree, used after the tree (flow/post_cts.tcl) and in the ECO stage
# (flow/eco_timing.tcl). Both read arrivals and slews from the timer as it stands, so the caller
# loads the parasitics first (placement estimate or extraction). The resizer re-estimates the
# nets that insert_buffer changes.

namespace eval rsmp_clock_fixes {
  # Clock leaves with a long wire: sign-off holds clock pins to 150 ps at tt. In run full-r8
  # (variant r10) eight register clock pins were over it, up to 200 ps (318 ps at ss), behind one
  # tap that drives a single far register and one leaf net that spans the ingest port registers.
  # A buffer at the centre of the slow pins of each such net drives them.
  proc leaf_buffers {slew_ns cell prefix} {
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
      set xs 0.0
      set ys 0.0
      foreach pin $pins {
        # odb names escape the brackets of bus registers: convert, don't look up by name
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {$xs / [llength $pins] / $dbu}]
      set y [expr {$ys / [llength $pins] / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_clock_leaf$index -net_name ${prefix}_clock_leaf${index}_net
      utl::info FLW 988 [format "%s at (%.1f, %.1f) um drives %d clock pins of %s" \
        $cell $x $y [llength $pins] $net_name]
      incr index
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
