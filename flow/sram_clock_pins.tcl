# The SRAM clock pins off the tap nets while the tree is built, and back on afterwards
# (RSMP_SRAM_CLOCK_LATE = 1). With macros among a net's sinks the tree builder builds the registers'
# tree behind one more buffer of its own (clkbuf_regs_*, 0.23 ns at ss in run full-r9), on every
# tap of core_clk that has a bank. Back on the tap net, the pins are early; the SRAM delay cells
# of flow/clock_fixes.tcl then bring them within their skew of the latest register.
namespace eval rsmp_sram_clock {
  # pins held off: list of {instance terminal net}
  variable held {}

  proc take_off {} {
    variable held
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {![string match u_history/u_bank*/u_sram [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^clk[01]$} $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          utl::error FLW 957 "SRAM clock pin [$inst getName]/$name is not connected"
        }
        lappend held [list [$inst getName] $name [$net getName]]
        $iterm disconnect
      }
    }
    if {[llength $held] == 0} {
      utl::error FLW 956 "no SRAM clock pin found"
    }
    utl::info FLW 955 "[llength $held] SRAM clock pins off their tap nets for the tree"
  }

  proc put_back {} {
    variable held
    set block [ord::get_db_block]
    foreach pin $held {
      lassign $pin inst_name term net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 954 "SRAM clock net $net_name is gone after the tree"
      }
      [[$block findInst $inst_name] findITerm $term] connect $net
    }
    utl::info FLW 953 "[llength $held] SRAM clock pins back on their tap nets"
  }
}
