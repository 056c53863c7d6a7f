# Scan, second step (after global placement): the scan registers of each domain are ordered
# by location and joined SCD to Q, chains 0 to 5 on core_clk, 6 on ing_clk, 7 on cfg_clk. Each chain
# starts and ends at its west-edge pins: it runs east through the north half of its band and back west
# through the south half, in columns taken north-south and south-north in turn. The order is written
# to SCAN_CHAINS_FILE for the chain-flush test.

namespace eval rsmp_stitch {
  variable chains_per_domain {core 6 ing 1 cfg 1}
  # column width of the serpentine, um
  variable column_um 30.0
  # scan_en tree: SCE pins per leaf buffer, leaf buffers per branch buffer
  variable leaf_fanout 32
  variable branch_fanout 16
  variable leaf_cell sky130_fd_sc_hd__buf_4
  variable branch_cell sky130_fd_sc_hd__buf_8
  # the flow's port buffer
  variable port_cell sky130_fd_sc_hd__buf_4

  # domain of a register: the clock port that its clock pin hangs from, through the root gates
  proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 967 "scan register [$inst getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      return [string map {_clk ""} [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        if {[regexp {^u_cg_(core|ing)(_on)?/} $driver -> domain]} {
          return $domain
        }
      }
    }
    utl::error FLW 961 "scan register [$inst getName]: clock net [$net getName] not traced to a clock port"
  }

  # serpentine through a set of {x y inst} items: columns west to east, or east to west
  proc serpentine {items eastward} {
    variable column_um
    set columns {}
    foreach item $items {
      dict lappend columns [expr {int(floor([lindex $item 0] / $column_um))}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
      set keys [lreverse $keys]
    }
    set order {}
    set down 1
    foreach key $keys {
      set column [lsort -real -index 1 [dict get $columns $key]]
      if {$down} {
        set column [lreverse $column]
      }
      foreach item $column {
        lappend order [lindex $item 2]
      }
      set down [expr {!$down}]
    }
    return $order
  }

  # a net that nothing reads any more goes, with its driver and, in turn, what fed that driver
  proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
      remove_unloaded $input
    }
  }

  # a register's Q net, made if Q is open
  proc q_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[string map {/ _} [$inst getName]]"]
      $iterm connect $net
    }
    return $net
  }

  # a buffer at the centre of its loads, driving them on a new net
  proc buffer_for {block cell name loads input_net} {
    set xs 0
    set ys 0
    foreach iterm $loads {
      set location [[$iterm getInst] getLocation]
      incr xs [lindex $location 0]
      incr ys [lindex $location 1]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    return [$buffer findITerm A]
  }

  # SCE pins in chain order -> leaf buffers -> branch buffers -> scan_en
  proc scan_enable_tree {block order_by_chain} {
    variable leaf_fanout
    variable branch_fanout
    variable leaf_cell
    variable branch_cell
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
      set scan_en [odb::dbNet_create $block scan_en]
      [$block findBTerm scan_en] connect $scan_en
    }
    set leaves {}
    set count 0
    foreach order $order_by_chain {
      for {set first 0} {$first < [llength $order]} {incr first $leaf_fanout} {
        set loads [lmap inst [lrange $order $first [expr {$first + $leaf_fanout - 1}]] {$inst findITerm SCE}]
        lappend leaves [buffer_for $block $leaf_cell "scan_en_leaf_$count" $loads $scan_en]
        incr count
      }
    }
    set branches 0
    for {set first 0} {$first < [llength $leaves]} {incr first $branch_fanout} {
      set loads [lrange $leaves $first [expr {$first + $branch_fanout - 1}]]
      buffer_for $block $branch_cell "scan_en_branch_$branches" $loads $scan_en
      incr branches
    }
    utl::info FLW 966 "scan_en: $branches branch and $count leaf buffers"
  }

  proc stitch {} {
    variable chains_per_domain
    variable port_cell
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set registers {core {} ing {} cfg {}}
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} {
        continue
      }
      set loc [$inst getLocation]
      dict lappend registers [domain_of $inst] \
        [list [expr {[lindex $loc 0] / $dbu}] [expr {[lindex $loc 1] / $dbu}] $inst]
    }
    set chain 0
    set report {}
    set order_by_chain {}
    foreach {domain count} $chains_per_domain {
      # bands north to south, equal in register count
      set items [lsort -real -decreasing -index 1 [dict get $registers $domain]]
      set total [llength $items]
      if {$total == 0} {
        utl::error FLW 962 "no scan registers on $domain"
      }
      for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $items $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                          [serpentine [lrange $members $half end] 0]]
        # scan_in -> SCD ... Q -> SCD ... Q -> the scan_out buffer
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_in_$chain"]
          $in_port connect $previous
        }
        foreach inst $order {
          [$inst findITerm SCD] connect $previous
          set previous [q_net $block $inst]
        }
        # the port leaves its constant driver (the RTL's tie, maybe buffered) for a port buffer on the
        # chain's last Q, as the flow gives every other port
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        $out_port disconnect
        remove_unloaded $old_net
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect $port_net
        set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] "scan_out_buffer_$chain"]
        set pin_box [[lindex [$out_port getBPins] 0] getBBox]
        $port_buffer setLocation [expr {[[$block getCoreArea] xMin]}] [$pin_box yMin]
        $port_buffer setPlacementStatus PLACED
        [$port_buffer findITerm A] connect $previous
        [$port_buffer findITerm X] connect $port_net
        lappend report "chain $chain $domain [llength $order]" {*}[lmap inst $order {$inst getName}]
        lappend order_by_chain $order
        utl::info FLW 963 "scan chain $chain: $domain [llength $order] registers"
        incr chain
      }
    }
    if {$chain != 8} {
      utl::error FLW 964 "$chain scan chains stitched, 8 planned"
    }
    scan_enable_tree $block $order_by_chain
    set file [open $::env(SCAN_CHAINS_FILE) w]
    puts $file [join $report "\n"]
    close $file
  }
}

rsmp_stitch::stitch
