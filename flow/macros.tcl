# History banks: two rows of four from x = 700 um, 60 um apart. The south row (R0) and the north
# row (MX) both turn port 1's data edge (dout1, addr1[1:0], clk1) to the centre channel, where the
# bank read registers and the gather stage sit; port 0 faces the long edges across a fixed channel,
# and the centre channel takes what height is left.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set first_x 700.0
set gap 60.0
set outer_channel 60.0
set min_centre_channel 150.0
set columns 4

# top edges 0.8 um above a multiple of 6.9 um routed in trials at this pitch; 2.5 and 3.6 overflowed
set top_grid 6.9
set top_offset 0.8

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]

# banks by master; the number in u_bankN sets the column and row
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![regexp {u_bank([0-9]+)} [$inst getName] -> number]} {
    utl::error FLW 911 "SRAM [$inst getName] is not inside a u_bankN wrapper"
  }
  dict set banks $number $inst
}
if {[dict size $banks] != 2 * $columns} {
  utl::error FLW 912 "found [dict size $banks] instances of $sram, expected [expr {2 * $columns}]"
}
set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]

# rows: the south row rises and the north row sinks to the nearest allowed top edge
set south_top [expr {ceil(($core_ly + $outer_channel + $height - $top_offset) / $top_grid) * $top_grid + $top_offset}]
set north_top [expr {floor(($core_uy - $outer_channel - $top_offset) / $top_grid) * $top_grid + $top_offset}]
set row_y [list [expr {$south_top - $height}] [expr {$north_top - $height}]]
set centre_channel [expr {$north_top - $height - $south_top}]
if {$centre_channel < $min_centre_channel} {
  utl::error FLW 913 "centre channel [format %.1f $centre_channel] um is under $min_centre_channel um: the core is too low"
}
utl::info FLW 914 "centre channel [format %.1f $centre_channel] um, port 0 channels [format %.1f [expr {[lindex $row_y 0] - $core_ly}]] and [format %.1f [expr {$core_uy - $north_top}]] um"

dict for {number inst} $banks {
  set column [expr {$number % $columns}]
  set row [expr {$number / $columns}]
  set x [expr {$first_x + $column * ($width + $gap)}]
  set x [expr {$core_lx + round(($x - $core_lx) / $site) * $site}]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
    -orientation [lindex {R0 MX} $row] -exact
  $inst setPlacementStatus FIRM
}
