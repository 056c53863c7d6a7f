# Ports on the short edges only, in the plan's order from north to south, bus bits ascending.
# Sourced by the floorplan step once the tracks exist; the flow's own pin placer then stands down.

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set west [list \
  reg_req reg_we {*}[bits reg_addr 8] {*}[bits reg_wdata 32] reg_ack {*}[bits reg_rdata 32] \
  {} \
  clkstop_core_req clkstop_core_ack clkstop_ing_req clkstop_ing_ack \
  {} \
  core_clk ing_clk cfg_clk core_rst_n ing_rst_n cfg_rst_n \
  {} \
  {*}[bits trj_data 64] trj_valid trj_ready \
  {} \
  {*}[bits ing_tdata 96] ing_tvalid \
  {} \
  scan_en test_mode {*}[bits scan_in 8] {*}[bits scan_out 8]]

# egress: lane k is egr_tuser[k] with egr_tdata[24k+23:24k], lane 0 northmost
set east [list egr_tvalid]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east {} "egr_tuser\[$lane\]"
  for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
    lappend east "egr_tdata\[$bit\]"
  }
}

# an empty name is a spare slot between interfaces
set layer met3
set track 0.68
set pin_size {1.0 0.3}
set edge_margin 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# spread each edge's slots evenly from north to south, on met3 tracks
foreach {x names} [list $die_lx $west $die_ux $east] {
  set span [expr {$die_uy - $die_ly - 2 * $edge_margin}]
  set pitch [expr {floor($span / [llength $names] / $track) * $track}]
  set top [expr {$die_uy - $edge_margin - 0.5 * $pitch}]
  set top [expr {$die_ly + 0.34 + floor(($top - $die_ly - 0.34) / $track) * $track}]
  set slot 0
  foreach name $names {
    if {$name ne ""} {
      set y [expr {$top - $slot * $pitch}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    }
    incr slot
  }
  utl::info FLW 901 "[llength $names] slots at [format %.2f $pitch] um on the edge at x = $x"
}

# every port must have been named above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} {
    utl::error FLW 902 "port [$bterm getName] has no place in flow/pins.tcl"
  }
}
