# Makes a SPEF that leaves out every clock net: the estimator skips clock nets while the clocks are ideal.
# Run from the project's root: ODB=... SRAM_LIB=... OUT=... openroad -exit tests/cases/checks/spef_without_clock_nets.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_sdc flow/rsmp_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)
