# Each SRAM input's register beside its pin, before global placement (finding B1). The macro limits
# its inputs to a 0.040 ns transition, and the placer put the address, select and write-data
# registers up to several hundred um from their pins: 352 of 456 inputs over the limit after
# placement (run place-base), 144 over at ss after routing, worst 0.482 ns (run full-r9, variant
# r15). rsmp_sram keeps one register per pin group for that reason (the plan's SRAMs paragraph).
# Beside the pin is not enough: a register's own output at ss gave 0.30 ns into 12 fF, and the csb
# inverter (inv_1) 0.42 ns (trial on r13's floorplan, placement estimate). So each SRAM input gets
# a buf_16 of its own, which drives the pin alone (the plan's strong driver; 44 to 46 ps at ss by
# the plan's review), and that buffer, then the cell that drove the pin (an inverter for csb0 and
# csb1, which are active low, or the register), then the register behind an inverter, are fixed
# (FIRM) on the free sites nearest the pin. The buffers are not held: held, their input pins stopped
# placement's repair_design when it buffered the register's other loads (RSZ-3006, trial b1). A
# register that drives more than one SRAM stays where the placer puts it. Clocks, and inputs tied to a constant, are left out.
# With buffers_only (RSMP_SRAM_DRIVERS = 2), only the buffers are fixed beside the pins and the
# registers stay where the placer puts them: with the registers moved (trial b1), every net into a
# register crossed to the SRAM edge, routing demand rose by 9% and global route overflowed at 340
# places (r18: 14).

namespace eval rsmp_sram_registers {
  variable sram_master sky130_sram_2kbyte_1rw1r_32x512_8
  # how far from the pin a site is looked for, um
  variable search_um 80.0
  # the driver that each SRAM input gets of its own
  variable pin_buffer sky130_fd_sc_hd__buf_16

  # the cell that drives an iterm's net, or NULL
  proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set out [$net getFirstOutput]
    if {$out eq "NULL"} {
      return NULL
    }
    return [$out getInst]
  }

  proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
  }

  proc is_inverter {inst} {
    return [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
  }

  # the SRAMs that an instance's outputs reach
  proc srams_reached {inst} {
    variable sram_master
    set srams {}
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $sram_master} {
          lappend srams [[$load getInst] getName]
        }
      }
    }
    return [lsort -unique $srams]
  }

  # the cells to fix for one SRAM input, nearest the pin first: {register} or {inverter register}
  proc chain_of {iterm} {
    set first [driver_of $iterm]
    if {$first eq "NULL"} {
      return {}
    }
    if {[is_register $first]} {
      return [list $first]
    }
    if {[is_inverter $first]} {
      set input [[$first findITerm A] getNet]
      if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
        set second [[$input getFirstOutput] getInst]
        if {[is_register $second]} {
          return [list $first $second]
        }
      }
    }
    return {}
  }

  # nearest free site to (x, y) in dbu for a cell of the given width; returns {x row} or {}
  proc nearest_site {x y width fixed} {
    variable search_um
    set block [ord::get_db_block]
    set reach [expr {int($search_um * [$block getDbUnitsPerMicron])}]
    set best {}
    set best_distance $reach
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set site [[$row getSite] getWidth]
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      # the site under the pin, clamped to the row, then outward both ways
      set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set start [expr {max([$box xMin], min($start, [$box xMax] - $width))}]
      for {set step 0} {$step * $site + $dy < $best_distance} {incr step} {
        foreach lx [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          if {$lx < [$box xMin] || $lx + $width > [$box xMax]} {
            continue
          }
          set distance [expr {abs($lx + $width / 2 - $x) + $dy}]
          if {$distance < $best_distance && [rsmp_ports::sites_free $fixed $row_box $lx [expr {$lx + $width}]]} {
            set best [list $lx $row]
            set best_distance $distance
          }
        }
      }
    }
    return $best
  }

  # a buffer between the pin's driver and the pin; returns its instance
  proc pin_buffer {iterm x y index} {
    variable pin_buffer
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # OpenSTA reads a bus bit's brackets in a pin name literally
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      utl::error FLW 998 "SRAM input $name not found in the timing graph"
    }
    set buffer_name rsmp_sram_drive$index
    insert_buffer -buffer_cell $pin_buffer -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # the pin's net is now the buffer's output (the name may take the hierarchy's prefix)
    set buffer [driver_of $iterm]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $pin_buffer} {
      utl::error FLW 999 "no buffer inserted before $name"
    }
    return $buffer
  }

  proc place {{buffers_only 0}} {
    variable sram_master
    set block [ord::get_db_block]
    set fixed [rsmp_ports::fixed_boxes]
    set moved 0
    set shared 0
    set buffers 0
    set done {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [regexp {^clk[01]$} [[$iterm getMTerm] getName]]} {
          continue
        }
        set chain [chain_of $iterm]
        if {[llength $chain] == 0} {
          continue
        }
        if {!$buffers_only && [llength [srams_reached [lindex $chain end]]] > 1 && [llength $chain] == 1} {
          incr shared
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          utl::error FLW 995 "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set buffer [pin_buffer $iterm $x $y [incr buffers]]
        if {$buffers_only} {
          set chain [list $buffer]
        } else {
          set chain [linsert $chain 0 $buffer]
        }
        foreach cell $chain {
          if {[$cell getName] in $done} {
            continue
          }
          set width [[$cell getMaster] getWidth]
          set spot [nearest_site $x $y $width $fixed]
          if {[llength $spot] == 0} {
            utl::error FLW 996 "no free site near [$inst getName]/[[$iterm getMTerm] getName] for [$cell getName]"
          }
          lassign $spot lx row
          set ly [[$row getBBox] yMin]
          $cell setOrient [$row getOrient]
          $cell setLocation $lx $ly
          $cell setPlacementStatus FIRM
          lappend fixed [list $lx $ly [expr {$lx + $width}] [[$row getBBox] yMax]]
          lappend done [$cell getName]
          incr moved
        }
      }
    }
    utl::info FLW 997 "$buffers SRAM inputs with a buffer of their own; $moved buffers, inverters and registers fixed beside them; $shared registers shared by several SRAMs left free"
  }
}
