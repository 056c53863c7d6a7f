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
}
