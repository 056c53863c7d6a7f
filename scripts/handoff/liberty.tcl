# timing abstract of the block at one corner, in functional mode. One corner per session: with
# several loaded, a written view can carry another corner's delays.
# env: ODB, LIBS, SPEF, SDC, OUT
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)
# The ports' driving cells stay out of the view: write_timing_model counts the clock port's driving
# cell into every arc (the sign-off notes, 'signoff help closing': 25 ps on another kit), and the
# top drives the ports with its own cells. The SDC is read with set_driving_cell as a no-op.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the model carries the tree's insertion delay; the chip's source latency is added at the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rsmp_$::env(CORNER) $::env(OUT)
