# Timing at ss_100C_1v60 on a globally routed database, with the global router's parasitics (the
# flow's own estimate, not an extraction): worst paths per group, setup and hold, then the slew and
# capacitance violators. ODB and SDC in the environment, e.g.
#   ODB=build/flow/results/sky130hd/rsmp/r10/5_1_grt.odb SDC=flow/rsmp_func.sdc \
#     openroad -no_splash -exit scripts/grt_timing.tcl
foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name not given or not found"
    exit 1
  }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(ODB)
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -violators -format end
