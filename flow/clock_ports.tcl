# Before the tree: the registers on port paths of each gated branch move to a clock net of their own,
# driven by a clock buffer beside the root gate, so that the tree builder gives them one balanced tree
# across the strip (trajectory registers at the west edge, egress registers at the east). The port
# budgets count from their mean arrival, and sign-off holds each of them near it; in the branch's
# main tree the east leaves came 1.0 ns after the mean. flow/clock_balance.tcl then brings this
# tree's mean to the branch's.

namespace eval rsmp_clock_ports {
  variable buffer_cell sky130_fd_sc_hd__clkbuf_16

  # registers that a data port reaches, or is reached from, through combinational cells
  proc port_registers {} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
      if {![budgeted [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      set nets [list [$bterm getNet]]
      set seen {}
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            dict set names [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
    return $names
  }

  # the data ports with budgets; clocks, resets, stop handshakes and test ports have none
  proc budgeted {name} {
    foreach pattern {reg_* trj_* ing_t* egr_*} {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  proc split {gate net_name registers} {
    variable buffer_cell
    set block [ord::get_db_block]
    set gate_inst [$block findInst $gate/u_cell]
    set gated [[$gate_inst findITerm GCLK] getNet]
    set moved {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[dict exists $registers [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0} {
      utl::error FLW 981 "$gate: no registers on port paths"
    }
    # the gate drives a short net of its own to two buffers beside it: one into the branch's net,
    # which keeps its name and loads, one into the port net; the tree builder sees neither buffer
    set split [odb::dbNet_create $block "${net_name}_split"]
    $split setSigType CLOCK
    [$gate_inst findITerm GCLK] disconnect
    [$gate_inst findITerm GCLK] connect $split
    foreach {name target} [list "[$gated getName]_root" $gated "${net_name}_root" [odb::dbNet_create $block $net_name]] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
      $buffer setLocation {*}[$gate_inst getLocation]
      $buffer setPlacementStatus PLACED
      $target setSigType CLOCK
      [$buffer findITerm A] connect $split
      [$buffer findITerm X] connect $target
    }
    set net [$block findNet $net_name]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 982 "$gate: [llength $moved] port registers on $net_name"
  }
}

set rsmp_port_registers [rsmp_clock_ports::port_registers]
rsmp_clock_ports::split u_cg_core core_gclk_ports $rsmp_port_registers
rsmp_clock_ports::split u_cg_ing ing_gclk_ports $rsmp_port_registers
