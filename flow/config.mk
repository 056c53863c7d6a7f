export DESIGN_NAME = rsmp
export PLATFORM = sky130hd

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow := $(project)/flow
kit := $(project)/build/flow/kit
sram := sky130_sram_2kbyte_1rw1r_32x512_8
sram_views := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
cell_libs := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# design
export VERILOG_FILES ?= $(sort $(wildcard $(project)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(flow)/rsmp_func.sdc

# SRAM: run-time copies of its LEF and Liberty view, made by flow.mk
export ADDITIONAL_LEFS = $(kit)/$(sram).lef
export ADDITIONAL_LIBS = $(kit)/$(sram).lib
export ADDITIONAL_GDS = $(sram_views)/gds/$(sram).gds

# corners: synthesis reads the platform's typical view, repair the slow and the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(cell_libs)/sky130_fd_sc_hd__ss_100C_1v60.lib $(kit)/$(sram).lib
export FAST_LIB_FILES = $(cell_libs)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(kit)/$(sram).lib

# Synthesis keeps the unit hierarchy for timing, reports and register names. ABC's area script maps
# for delay, and without the platform's adder map ABC builds the adders. With the map, ripple chains
# of fa and ha cells left the trajectory unit and the lanes 3 to 5 ns short at the synthesized
# netlist, 7.7 ns after placement; without it both have 3 ns to spare, for 105,000 cells against
# 67,000. SYNTH_ARGS=-noabc on top of that gave 143,000 cells, past the synthesis size bar.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500

# floorplan: 4:1 strip at 46% of cells and SRAMs over the core
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 10
export FOOTPRINT_TCL = $(flow)/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow)/macros.tcl
export POST_MACRO_PLACE_TCL = $(flow)/channels.tcl
export TAPCELL_TCL = $(flow)/tapcell.tcl
export PDN_TCL = $(flow)/pdn.tcl

# signals on met1 to met4; met4 and met5 carry the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement; the placer's congestion estimate counts every tile over an SRAM as overflowed, since
# met1 to met4 are closed there, so it runs timing-driven only
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# ports get a buf_4 rather than the delay cell that buffer_ports picks by itself
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_DETAIL_PLACE_TCL = $(flow)/padding.tcl

# cells that buffering and repair add join the supplies after each placement step
export POST_GLOBAL_PLACE_TCL = $(flow)/supplies.tcl
export POST_RESIZE_TCL = $(flow)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(flow)/supplies.tcl
