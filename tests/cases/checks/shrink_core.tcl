# Makes a database whose core keeps only its western part, so the placed cells crowd the free area.
# openroad -exit tests/cases/checks/shrink_core.tcl, with ODB (a placed database) and OUT in the environment
set kept_width_um 1400

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set x_max [expr {[$core xMin] + $kept_width_um * [$block getDbUnitsPerMicron]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $x_max [$core yMax]]
write_db $::env(OUT)
