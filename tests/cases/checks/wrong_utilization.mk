# floorplan settings with a starting utilization that the synthesized netlist and the core do not give
export CORE_UTILIZATION = 40
