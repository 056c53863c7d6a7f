# Before the tree: the plan's clock trunk for each branch of the stoppable clocks (core_clk, ing_clk).
#
# The tree builder alone put the root of each branch at the centre of its sinks and buffered the
# 2.5 mm from the west-edge root gate to it, and its own H-tree, every 300 to 450 um: 33 cells deep,
# 8.6 ns of insertion at ss (run full-r7). A met3 wire at the platform's estimate (0.157 ohm and
# 0.215 fF per um) driven by a clkbuf_16 needs a repeater only every millimetre or so, so each
# branch gets a trunk built here:
#
#   root gate -> driver beside it -> repeaters along the centre channel -> two drivers at the strip's
#   centre -> a west and an east spine -> one tap per slab of the strip -> the tree builder's tree
#
# The strip is cut into slabs of equal width; each slab's sinks of a branch hang on one tap at the
# slab's centre on the channel, and the tree builder gets only the tap nets (flow/trunk_match.tcl
# matches the taps' arrivals after it). The free-running branch follows the same route as its gated
# twin, so both branches see the same trunk delay at every corner (findings B2 and B3). Horizontal
# runs are on met3: met4 runs north-south and carries the grid's straps. The trunk nets get double
# width and spacing, and are held from repair (dont_touch).

namespace eval rsmp_trunk {
  variable cell sky130_fd_sc_hd__clkbuf_16
  # slabs across the strip, one tap each
  variable slabs 8
  # Longest unbuffered run between the root driver and the centre, um, and longest spine segment
  # from the centre outward. With sign-off's extraction at ss (run full-r8, r10), runs of 1.1 to
  # 1.4 mm of double-width met3 from one clkbuf_16 gave 0.46 to 0.52 ns of slew, and a 2.3 mm
  # spine with four taps 0.70 to 0.85 ns, against the 0.5 ns limit; the spine's taps and antenna
  # diodes load it more than a run. RSMP_TRUNK_RUN_UM and RSMP_SPINE_SEGMENT_UM override them.
  variable max_run_um [expr {[info exists ::env(RSMP_TRUNK_RUN_UM)] ? $::env(RSMP_TRUNK_RUN_UM) : 1000.0}]
  variable max_spine_um [expr {[info exists ::env(RSMP_SPINE_SEGMENT_UM)] ? $::env(RSMP_SPINE_SEGMENT_UM) : 800.0}]
  variable ndr rsmp_trunk
  # tap nets for the tree builder, filled by build
  variable tap_nets {}

  proc um {dbu value} {
    return [expr {int(round($value * $dbu))}]
  }

  # the centre channel's middle line and the strip's centre, from the two SRAM rows and the core
  proc geometry {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set south_top ""
    set north_bottom ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set top [expr {[$box yMax] / $dbu}]
        if {$south_top eq "" || $top > $south_top} { set south_top $top }
      } else {
        set bottom [expr {[$box yMin] / $dbu}]
        if {$north_bottom eq "" || $bottom < $north_bottom} { set north_bottom $bottom }
      }
    }
    if {$south_top eq "" || $north_bottom eq ""} {
      utl::error FLW 941 "clock trunk: two SRAM rows expected"
    }
    set x_min [expr {[$core xMin] / $dbu}]
    set x_max [expr {[$core xMax] / $dbu}]
    return [dict create x_min $x_min x_max $x_max x_c [expr {($x_min + $x_max) / 2.0}] \
      y_c [expr {($south_top + $north_bottom) / 2.0}] dbu $dbu]
  }

  # a trunk buffer at (x, y) um on net in_net; its output net is returned
  proc add_buffer {name x y in_net} {
    variable cell
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [um $dbu $x] [um $dbu $y]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm X] connect $out
    return $out
  }

  # a point at distance s along the path that goes from (x0, y0) north or south to y1, then east or west to x1
  proc along {x0 y0 x1 y1 s} {
    set dy [expr {abs($y1 - $y0)}]
    if {$s <= $dy} {
      return [list $x0 [expr {$y0 + ($y1 >= $y0 ? $s : -$s)}]]
    }
    set run [expr {$s - $dy}]
    return [list [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}] $y1]
  }

  # the slab of each sink of a net: dict slab -> list of iterms
  proc sinks_by_slab {net geo} {
    variable slabs
    set dbu [dict get $geo dbu]
    set width [expr {([dict get $geo x_max] - [dict get $geo x_min]) / $slabs}]
    set by_slab [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set slab [expr {min($slabs - 1, max(0, int(($x - [dict get $geo x_min]) / $width)))}]
      dict lappend by_slab $slab $iterm
    }
    return $by_slab
  }

  # one branch: gate is the root gate's instance path, slabs_used the slabs that get a tap
  proc build {gate geo} {
    variable slabs
    variable max_run_um
    variable max_spine_um
    variable tap_nets
    set block [ord::get_db_block]
    set dbu [dict get $geo dbu]
    set gate_inst [$block findInst $gate/u_cell]
    if {$gate_inst eq "NULL"} {
      utl::error FLW 942 "clock trunk: root gate $gate/u_cell not found"
    }
    set root [[$gate_inst findITerm GCLK] getNet]
    set name [$root getName]
    set by_slab [sinks_by_slab $root $geo]
    if {[dict size $by_slab] == 0} {
      utl::error FLW 943 "clock trunk: $name has no sinks"
    }
    set width [expr {([dict get $geo x_max] - [dict get $geo x_min]) / $slabs}]
    set x_c [dict get $geo x_c]
    set y_c [dict get $geo y_c]
    lassign [$gate_inst getLocation] gx gy
    set gx [expr {$gx / $dbu + 4.0}]
    set gy [expr {$gy / $dbu}]

    # driver beside the gate, then repeaters on the way to the centre
    set trunk [add_buffer "${name}_trunk0" $gx $gy $root]
    # every segment's net gets the rule and the hold; r10 listed only the last, so the first
    # segment was routed at single width
    set trunk_nets [list $trunk]
    set run [expr {abs($y_c - $gy) + abs($x_c - $gx)}]
    set segments [expr {int(ceil($run / $max_run_um))}]
    for {set stage 1} {$stage < $segments} {incr stage} {
      lassign [along $gx $gy $x_c $y_c [expr {$run * $stage / $segments}]] x y
      set trunk [add_buffer "${name}_trunk$stage" $x $y $trunk]
      lappend trunk_nets $trunk
    }

    # A spine each way from the centre, repeated every max_spine_um, then a tap per slab on the
    # spine segment that passes it. One clkbuf_16 driving a whole 2.2 mm half of the strip left a
    # 0.86 ns slew at the far taps at ss in the global router's estimate (run full-r8, r10) and up
    # to 0.85 ns with sign-off's extraction; segments of 1.2 mm left 0.63 ns in the estimate
    # (r11), with 0.06 to 0.18 ns more insertion.
    set spines [dict create]
    foreach slab [lsort -integer [dict keys $by_slab]] {
      set x [expr {[dict get $geo x_min] + ($slab + 0.5) * $width}]
      set side [expr {$x < $x_c ? "w" : "e"}]
      set segment [expr {int(abs($x - $x_c) / $max_spine_um)}]
      for {set j 0} {$j <= $segment} {incr j} {
        if {[dict exists $spines $side,$j]} {
          continue
        }
        set from [expr {$j == 0 ? $trunk : [dict get $spines $side,[expr {$j - 1}]]}]
        set at [expr {$x_c + ($side eq "w" ? -1 : 1) * $j * $max_spine_um}]
        set spine [add_buffer "${name}_spine_$side[expr {$j == 0 ? "" : $j}]" $at $y_c $from]
        dict set spines $side,$j $spine
        lappend trunk_nets $spine
      }
      set tap [add_buffer "${name}_tap$slab" $x $y_c [dict get $spines $side,$segment]]
      foreach iterm [dict get $by_slab $slab] {
        $iterm disconnect
        $iterm connect $tap
      }
      lappend tap_nets [$tap getName]
    }
    foreach net $trunk_nets {
      assign_ndr -ndr $::rsmp_trunk::ndr -net [$net getName]
      set_dont_touch [get_nets [$net getName]]
    }
    set counts {}
    dict for {slab iterms} $by_slab {
      lappend counts "$slab:[llength $iterms]"
    }
    utl::info FLW 944 "$name: trunk of $segments segments, taps (slab:sinks) [lsort -dictionary $counts]"
  }
}

# double width and spacing on the trunk's layers
create_ndr -name $::rsmp_trunk::ndr -width {met2 0.28 met3 0.6 met4 0.6} -spacing {met2 0.28 met3 0.6 met4 0.6}

set rsmp_trunk_geo [rsmp_trunk::geometry]
foreach gate {u_cg_core u_cg_core_on u_cg_ing u_cg_ing_on} {
  rsmp_trunk::build $gate $rsmp_trunk_geo
}
detailed_placement
# the trunk buffers stay where legalization put them, since the tree builder legalizes its own cells
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_(trunk[0-9]+|spine_[we][0-9]*|tap[0-9]+)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# the tree builder gets the tap nets and cfg_clk, which has no root gate and stays as it was
set ::env(CTS_ARGS) "-sink_clustering_enable -root_buf sky130_fd_sc_hd__clkbuf_16 -clk_nets {$::rsmp_trunk::tap_nets cfg_clk}"
# the clusters' size and diameter, when set (flow/config.mk)
if {[info exists ::env(RSMP_CTS_CLUSTER_SIZE)] && $::env(RSMP_CTS_CLUSTER_SIZE) > 0} {
  append ::env(CTS_ARGS) " -sink_clustering_size $::env(RSMP_CTS_CLUSTER_SIZE)"
}
if {[info exists ::env(RSMP_CTS_CLUSTER_UM)] && $::env(RSMP_CTS_CLUSTER_UM) > 0} {
  append ::env(CTS_ARGS) " -sink_clustering_max_diameter $::env(RSMP_CTS_CLUSTER_UM)"
}
utl::info FLW 945 "clock tree nets: [llength $::rsmp_trunk::tap_nets] taps and cfg_clk"
