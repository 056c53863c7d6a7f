# one mode's constraints, resolved on the final layout: port budgets are fixed numbers here, counted
# from the clock arrivals of this layout at the slow corner
# env: ODB, LIBS, SPEF, SDC, OUT
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
