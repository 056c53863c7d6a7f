# Global-route detours of given nets: the half-perimeter of each net's guides against that of its
# pins. On this floorplan an incremental global route sends new nets round the SRAM rows when the
# centre channel is full: in variant r22, wire114995's net had its pins within 252 x 25 um and was
# routed over 740 x 631 um (0.649 pF at ss, where the ECO's placement estimate gave 0.049 pF).
namespace eval rsmp_detours {
  # pins' and guides' half-perimeters of one net, in um ({} when the net has no guide)
  proc extents {net dbu} {
    set px {}; set py {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend px $x; lappend py $y }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend px [$box xMin]; lappend py [$box yMin]
    }
    set gx {}; set gy {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]; lappend gy [$box yMin] [$box yMax]
    }
    if {[llength $px] < 2 || [llength $gx] == 0} { return {} }
    set px [lsort -integer $px]; set py [lsort -integer $py]
    set gx [lsort -integer $gx]; set gy [lsort -integer $gy]
    return [list \
      [expr {([lindex $px end] - [lindex $px 0] + [lindex $py end] - [lindex $py 0]) / $dbu}] \
      [expr {([lindex $gx end] - [lindex $gx 0] + [lindex $gy end] - [lindex $gy 0]) / $dbu}]]
  }

  # nets (dbNet objects) whose guides reach more than excess_um beyond their pins, worst first:
  # a list of {excess_um pins_um guides_um name}
  proc over {nets excess_um} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set rows {}
    foreach net $nets {
      set hp [extents $net $dbu]
      if {$hp eq ""} continue
      lassign $hp pins guides
      if {$guides - $pins > $excess_um} {
        lappend rows [list [expr {$guides - $pins}] $pins $guides [$net getName]]
      }
    }
    return [lsort -real -decreasing -index 0 $rows]
  }

  # Replaces each given net's guides with one box per layer from li1 to top_layer: the box round
  # its pins, one global-route cell wider on each side, on the cells' grid. The detailed router
  # then routes the net near its pins or leaves markers there, where the incremental global route
  # had sent it round the SRAM rows. Returns the number of nets so guided.
  proc box_guides {net_names top_layer} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layers {}
    foreach name {li1 met1 met2 met3 met4} {
      lappend layers [$tech findLayer $name]
      if {$name eq $top_layer} break
    }
    set boxed 0
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 922 "box guides: no net $name" }
      set guides [$net getGuides]
      if {[llength $guides] == 0} continue
      # a guide spans at least one global-route cell: the narrowest side gives the cell's size
      set cell {}
      foreach guide $guides {
        set box [$guide getBox]
        foreach side [list [$box dx] [$box dy]] {
          if {$cell eq "" || $side < $cell} { set cell $side }
        }
      }
      set px {}; set py {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend px [$box xMin] [$box xMax]; lappend py [$box yMin] [$box yMax]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend px [$box xMin] [$box xMax]; lappend py [$box yMin] [$box yMax]
      }
      set px [lsort -integer $px]; set py [lsort -integer $py]
      set x1 [expr {(([lindex $px 0] / $cell) - 1) * $cell}]
      set y1 [expr {(([lindex $py 0] / $cell) - 1) * $cell}]
      set x2 [expr {(([lindex $px end] / $cell) + 2) * $cell}]
      set y2 [expr {(([lindex $py end] / $cell) + 2) * $cell}]
      foreach guide $guides { odb::dbGuide_destroy $guide }
      for {set i 0} {$i < [llength $layers]} {incr i} {
        set layer [lindex $layers $i]
        set via_layer [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        if {$i == 0} { $guide setIsConnectedToTerm 1 }
      }
      incr boxed
    }
    return $boxed
  }
}
