# Transition at every SRAM signal input at one corner, with placement parasitics (finding B1), or
# with an extraction where SPEF is given.
# openroad -exit scripts/sram_pin_slew.tcl, with ODB, SDC and LIBS (and optionally SPEF) in the environment
set limit_ns 0.04
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

set over 0
set count 0
set worst 0.0
set worst_pin ""
foreach inst [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {/(clk[01]|vccd1|vssd1)$} $name]} continue
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $limit_ns} { incr over }
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
  }
}
puts [format "SRAM signal inputs: %d, over %.3f ns: %d, worst %.4f ns at %s" $count $limit_ns $over $worst $worst_pin]
if {$count == 0} {
  puts "no SRAM input found"
  exit 1
}
