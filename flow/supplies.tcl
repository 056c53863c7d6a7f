# new buffers and resized cells onto VDD and VSS, by the rules that flow/pdn.tcl stored
global_connect
