# openroad -exit scripts/place_timing.tcl, with ODB, SDC and LIBS (one corner's Liberty files) in the environment
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

puts "\ncheck_setup"
check_setup -verbose

puts "\nworst setup slack by path group"
report_checks -path_delay max -group_path_count 1 -format end

puts "\nworst setup path by path group"
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
report_tns
report_wns
