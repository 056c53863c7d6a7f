# Before legalization. The output registers were held beside their pins through global placement;
# repair may have resized them since, onto a tap, so they become movable again and the legalizer
# puts them on free sites where they stand.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [$inst findITerm CLK] ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
source $::env(FLOW_DIR_RSMP)/padding.tcl
