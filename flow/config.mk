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
export SDC_FILE = $(flow)/rsmp_flow.sdc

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
# Resizer changes of the timing-driven rounds are kept only from a nearly spread placement. In run
# full-r5 those of the first round (overflow 0.63, cells still far apart) stayed: 15,511 buffers,
# up to 20 on one trajectory path at 3 to 6 fF each, and -1.73 ns at ss after placement.
export GPL_KEEP_OVERFLOW = 0.3

# ports get a buf_4 rather than the delay cell that buffer_ports picks by itself
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_DETAIL_PLACE_TCL = $(flow)/detail_place_start.tcl

# cells that buffering and repair add join the supplies after each placement step
export POST_GLOBAL_PLACE_TCL = $(flow)/place_done.tcl
export POST_RESIZE_TCL = $(flow)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(flow)/supplies.tcl

# scan: mux-D twins after the floorplan, chains stitched after global placement (flow/place_done.tcl)
export POST_FLOORPLAN_TCL = $(flow)/scan_replace.tcl
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt
export FLOW_DIR_RSMP = $(flow)

# output registers fixed beside their pins before global placement; with RSMP_SRAM_DRIVERS = 1 also
# each SRAM input's own buf_16 and register (finding B1; placement trial b1 only so far)
export PRE_GLOBAL_PLACE_TCL = $(flow)/port_registers.tcl
# (2: the buffers alone, registers left to the placer)
export RSMP_SRAM_DRIVERS ?= 0
# with RSMP_INGEST_ZONE = 1 the ingest FIFO is held west of the first SRAM (flow/ingest_zone.tcl)
export RSMP_INGEST_ZONE ?= 0
# With RSMP_TRAJ_OUTPUTS = 1 the trajectory unit's lane outputs are held in the west zone through
# global placement (flow/traj_outputs.tcl). With the egress registers at their pins, the placer
# otherwise pulls the lane-phase adder east with the lanes: core_clk -2.58 ns after placement in
# trial e1, -0.70 ns with the hold (trial e2).
export RSMP_TRAJ_OUTPUTS ?= 1
# RSMP_XBAR_PAD: placement padding in sites on each side of the crossbar's cells up to the tree
# (flow/padding.tcl). Off: run full-r11 (e7, padded) ended its detailed route at 279 markers
# against e2's 216, and on the base floorplan the detailed placement's improvement left one
# crossbar cell inside another's padding (DPL-0033 in the placement check).
export RSMP_XBAR_PAD ?= 0
# crossbar gather and select registers held at the east zone's edge in global placement
# (flow/xbar_gather.tcl). Trial e8: core_clk +0.50 ns after placement (e7: -0.06 ns), global
# route 13 overflows and 5.39 m of wire (e7: 15 and 5.88 m).
export RSMP_XBAR_GATHER ?= 1
# setup repair on placement parasitics before detailed placement (flow/place_repair.tcl)
export RSMP_PLACE_REPAIR ?= 1

# Clock trees: root gates beside their pins, a trunk for each branch of core_clk and ing_clk along the
# centre channel with a tap per slab of the strip (flow/clock_trunk.tcl, which also gives the tree
# builder its nets: the taps and cfg_clk), the taps matched to one arrival after the tree, then the
# SDC again and timing repair (flow/post_cts.tcl).
export PRE_CTS_TCL = $(flow)/cts_start.tcl
# The tree below each tap: sink clusters of at most RSMP_CTS_CLUSTER_SIZE registers within
# RSMP_CTS_CLUSTER_UM um (0: the tree builder's own search, which chose 30 and 50 um in run full-r9
# and built four to five levels below a tap). RSMP_SRAM_CLOCK_LATE = 1 keeps the SRAM clock pins off
# the tap nets while the tree is built (the builder otherwise gives the registers a tree of their
# own behind one more buffer) and puts them back on the taps after the taps are matched.
export RSMP_CTS_CLUSTER_SIZE ?= 0
export RSMP_CTS_CLUSTER_UM ?= 0
export RSMP_SRAM_CLOCK_LATE ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
# delay cells at the foreign reset synchronizers' data pins after the tree (flow/post_cts.tcl);
# 0 for the recorded layout's first stage, f1, built before the step existed (flow/release.mk)
export RSMP_FOREIGN_INPUTS ?= 1
export POST_CTS_TCL = $(flow)/post_cts.tcl
export RSMP_FLOW_SDC = $(flow)/rsmp_flow.sdc
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS = 1

# routing: the lower layers offered less to the global router; antennas repaired after each router
export PRE_GLOBAL_ROUTE_TCL = $(flow)/grt_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export MIN_CLK_ROUTING_LAYER = met3
# Antenna repair at global route (jumpers first, then diodes), so that the detailed router's first
# pass routes the diodes too; flow/grt_setup.tcl adds -allow_congestion and a ratio margin. Repaired
# only after detailed routing (run full-r5), 2,288 diodes went in at once and the router's second
# pass stuck at 13 violations beside bank 7.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Repair at global route, on the router's parasitics: slew, capacitance, setup and hold. Without it
# (run full-r7) sign-off found 4,924 slew violations at ss and core_clk 0.5 ns worse than after the
# tree, and the ECO that repaired them afterwards could not route its 5,619 changed nets.
export SKIP_INCREMENTAL_REPAIR = 0
# No antenna round after detailed routing. In run full-r8 (r10) the round after the router's first
# pass inserted 578 diodes, and its incremental global route then stopped on GRT-0183 (heap
# underflow in 3D maze routing, on an SRAM data input net) and lost the routed design. The flow
# runs one round whenever MAX_REPAIR_ANTENNAS_ITER_DRT is set, even to 0 (the second attempt of
# r10 stopped the same way), so the round is skipped by SKIP_ANTENNA_REPAIR_POST_DRT. What global
# route's rounds leave is for the ECO stage (flow/eco.mk). The router's pass ends at its 30th
# iteration; in runs full-r5 and full-r7 it reached 0 violations by the 27th, in full-r8 5 were left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Instead, up to three antenna rounds, with the tree's non-default rules off only for each round's
# repair and incremental global route (flow/drt_antennas.tcl).
export POST_DETAIL_ROUTE_TCL = $(flow)/drt_antennas.tcl
export RSMP_DRT_ANTENNA_ROUNDS = 3
export DETAILED_ROUTE_END_ITERATION = 30
