# openroad -gui -exit scripts/layout_image.tcl, with ODB and PNG in the environment (QT_QPA_PLATFORM=offscreen).
# LAYERS (optional) lists the routing layers to draw besides met5, e.g. "met1 met2 met3 met4" for a
# routed database. HEATMAP (optional) names a heat map to draw over it: Routing (the global
# router's congestion, from a database with global routes), Placement or RUDY.
read_db $::env(ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
if {[info exists ::env(LAYERS)]} {
  foreach layer $::env(LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
set heatmap_controls {Routing "Routing Congestion" Placement "Placement Density" RUDY "Estimated Congestion (RUDY)"}
if {[info exists ::env(HEATMAP)]} {
  gui::set_display_controls "Heat Maps/[dict get $heatmap_controls $::env(HEATMAP)]" visible true
  gui::set_heatmap $::env(HEATMAP) rebuild
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 3000 $::env(PNG)
