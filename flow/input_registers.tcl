# Before the tree: each ingest data register beside its pin (ing_tvalid reaches logic first). The
# placer put them beside the FIFO words that they feed, along the centre channel up to 3.7 mm from
# the west edge, so the ingest port's 5 ns budget at ss held a long wire and missed by 0.71 ns (run
# full-r7). Beside the pin, the long wire moves into the register-to-FIFO path, which has the whole
# ing_clk period. The port's input buffer stays between the pin and the register; the repair
# buffers strung toward the register's old place go.

source $::env(FLOW_DIR_RSMP)/port_sites.tcl

namespace eval rsmp_inputs {
  # the input buffer's room between the core edge and the register, um
  variable buffer_room_um 12.0

  # levels of buffers searched behind a port
  variable max_levels 16

  # The register whose data input the port reaches through buffers, and the buffers on the way
  # after the port's own input buffer: repair strung them toward the register's old place.
  proc register_of {bterm} {
    variable max_levels
    set nets [list [$bterm getNet]]
    set buffers {}
    for {set level 0} {$level < $max_levels && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            return [list $inst $buffers]
          }
          if {[regexp {__(clk|buf)?buf_} [[$inst getMaster] getName]]} {
            if {$level > 0} {
              lappend buffers [$inst getName]
            }
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
    return [list NULL {}]
  }

  proc place {pattern} {
    variable buffer_room_um
    set block [ord::get_db_block]
    set fixed [rsmp_ports::fixed_boxes]
    set moved 0
    set strung {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} {
        continue
      }
      lassign [register_of $bterm] register buffers
      if {$register eq "NULL"} {
        utl::error FLW 951 "no input register behind [$bterm getName]"
      }
      set fixed [rsmp_ports::beside_pin $bterm $register $fixed $buffer_room_um]
      lappend strung {*}$buffers
      incr moved
    }
    # remove_buffers with no argument would remove every buffer, so only a non-empty list goes in
    if {[llength $strung]} {
      remove_buffers {*}[lsort -unique $strung]
    }
    detailed_placement
    utl::info FLW 952 "$moved input registers of $pattern fixed beside their pins, [llength [lsort -unique $strung]] buffers removed on their way"
  }
}

rsmp_inputs::place {ing_tdata*}
