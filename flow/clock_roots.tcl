# Before the tree: each root gate and its free-running twin beside their clock pin (the plan's clock
# structure), so that the port drives two gate inputs a few microns away and each branch starts at
# the west edge. They are legalized there and then held (FIRM): the tree builder otherwise moves a
# gate to the centre of its sinks, 2.5 mm from its pin.

source $::env(FLOW_DIR_RSMP)/padding.tcl

namespace eval rsmp_roots {
  # distance from the core edge, um
  variable edge_gap_um 6.0
  # vertical step between the two gates of a pair, um
  variable pair_step_um 5.44

  proc place_gates {} {
    variable edge_gap_um
    variable pair_step_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach {port gates} {core_clk {u_cg_core u_cg_core_on} ing_clk {u_cg_ing u_cg_ing_on}} {
      set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x [expr {[$core xMin] + int($edge_gap_um * $dbu)}]
      foreach gate $gates {
        set inst [$block findInst $gate/u_cell]
        if {$inst eq "NULL"} {
          utl::error FLW 931 "root gate $gate/u_cell not found"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set y [expr {$y - int($pair_step_um * $dbu)}]
      }
    }
    detailed_placement
    foreach gate {u_cg_core u_cg_core_on u_cg_ing u_cg_ing_on} {
      [$block findInst $gate/u_cell] setPlacementStatus FIRM
    }
    utl::info FLW 932 "root gates beside core_clk and ing_clk"
  }

  # A buffer between each clock port and its two gates: sign-off wants one at every port that
  # switches (its electrical check's port_buffers item failed on core_clk and ing_clk in run
  # full-r7), and the flow's port buffering leaves clock ports out. cfg_clk's first tree buffer
  # serves it.
  variable port_buffer_cell sky130_fd_sc_hd__clkbuf_8

  proc buffer_ports {} {
    variable port_buffer_cell
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    foreach {port gate} {core_clk u_cg_core ing_clk u_cg_ing} {
      lassign [[$block findInst $gate/u_cell] getLocation] x y
      insert_buffer -buffer_cell $port_buffer_cell -net $port \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 2.72}]] -buffer_name ${port}_port_buf
    }
    detailed_placement
    utl::info FLW 933 "a clock buffer behind core_clk and ing_clk"
  }
}

rsmp_roots::place_gates
rsmp_roots::buffer_ports
