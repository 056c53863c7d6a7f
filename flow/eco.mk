# Timing ECO as a stage of its own: ECO_FROM names the routed variant, FLOW_VARIANT the new one.
# The ECO's database replaces the fill stage's, and ORFS then writes the final views and the GDS.
# ECO_DRC names the router's report of the routed variant; the cells around its markers are spread.
ECO_FROM ?= base
ECO_DRC ?=
ECO_THREADS ?= 8
# 0: no repair, only the marker spots, the tap nets and the antenna rounds; 2: sizing and hold
# buffers only (flow/eco_sizing.tcl)
ECO_REPAIRS ?= 1
# the stage stops before detailed routing when more changed nets than this have detoured guides
ECO_DETOUR_LIMIT ?= 10
# layer adjustment for the incremental global route (empty: the flow's, flow/grt_setup.tcl)
ECO_LAYER_ADJUSTMENT ?=
# box: detoured nets get guides round their pins instead of stopping the stage (flow/route_detours.tcl)
ECO_DETOUR_GUIDES ?=
# antenna rounds after the ECO's route (flow/eco_timing.tcl)
ECO_ANTENNA_ROUNDS ?= 3
# fixes of one routed variant's last violations, cell by cell (eco/), run before the repairs
ECO_SCRIPT ?=
# where the fix script runs: route (after the incremental route starts) or extraction (before it,
# as for variant f2); and whether the reset synchronizers' pins are held from the repairs (0 for f2)
ECO_SCRIPT_AT ?= route
ECO_HOLD_RESET_PINS ?= 1
eco_from := $(flow_work)/results/sky130hd/rsmp/$(ECO_FROM)
eco_work := $(flow_work)/eco/$(FLOW_VARIANT)
eco_libs_slow := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(flow_kit)/$(sram).lib
eco_libs_fast := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(flow_kit)/$(sram).lib
eco_rules := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# extraction is redone only when the routed database's content has changed
eco_extract = sum=$$(sha1sum < $(eco_from)/6_final.odb); \
  if [ "$$sum" != "$$(cat $(eco_work)/extracted.sha1 2>/dev/null)" ]; then \
    rm -f $(eco_work)/extracted.sha1; \
    $(foreach rc,max min,ODB=$(eco_from)/6_final.odb RULES=$(eco_rules).$(rc).calibre OUT=$(eco_work)/$(rc).spef \
      openroad -no_splash -threads $(ECO_THREADS) -exit scripts/handoff/spef.tcl &&) echo "$$sum" > $(eco_work)/extracted.sha1; \
  fi; test -s $(eco_work)/extracted.sha1

eco_run = ODB=$(eco_from)/6_final.odb OUT=$(flow_results)/6_1_fill.odb OUT_DIR=$(eco_work) \
  DONT_USE="$$($(orfs) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
  SPEF_SLOW=$(eco_work)/max.spef SPEF_FAST=$(eco_work)/min.spef \
  SLOW_LIBS="$(eco_libs_slow)" FAST_LIBS="$(eco_libs_fast)" SDC=flow/rsmp_flow.sdc \
  FLOW_DIR_RSMP=$(CURDIR)/flow NUM_CORES=$(ECO_THREADS) DRC_REPORT=$(ECO_DRC) ECO_REPAIRS=$(ECO_REPAIRS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
  ECO_DETOUR_LIMIT=$(ECO_DETOUR_LIMIT) ECO_LAYER_ADJUSTMENT=$(ECO_LAYER_ADJUSTMENT) ECO_DETOUR_GUIDES=$(ECO_DETOUR_GUIDES) \
  ECO_SCRIPT_AT=$(ECO_SCRIPT_AT) ECO_HOLD_RESET_PINS=$(ECO_HOLD_RESET_PINS) \
  ECO_SCRIPT=$(if $(ECO_SCRIPT),$(abspath $(ECO_SCRIPT))) openroad -no_splash -threads $(ECO_THREADS) -exit flow/eco_timing.tcl

.PHONY: eco
eco: kit
	mkdir -p $(flow_results) $(eco_work)
	cp $(eco_from)/1_2_yosys.v $(eco_from)/1_synth.odb $(eco_from)/1_synth.sdc $(eco_from)/scan_chains.txt $(flow_results)/
	cp $(eco_from)/6_1_fill.sdc $(flow_results)/6_1_fill.sdc
	$(eco_extract)
	set -o pipefail; $(eco_run) 2>&1 | tee $(eco_work)/eco_timing.log
	ODB=$(flow_results)/6_1_fill.odb openroad -no_splash -exit scripts/net_detours.tcl > $(eco_work)/net_detours.txt
	$(orfs) do-6_report do-gds

# The same repairs without routing, to judge them first: reports only, no database written.
.PHONY: eco-plan
eco-plan: kit
	mkdir -p $(eco_work)
	$(eco_extract)
	set -o pipefail; ECO_PLAN_ONLY=1 $(eco_run) 2>&1 | tee $(eco_work)/eco_plan.log

# Reroute from scratch the nets listed in ECO_NETS (one name a line) on ECO_FROM's routed
# database (flow/eco_reroute.tcl); the final report and GDS of FLOW_VARIANT follow.
ECO_NETS ?=
.PHONY: eco-reroute
eco-reroute: kit
	test -s "$(ECO_NETS)"
	mkdir -p $(flow_results) $(eco_work)
	cp $(eco_from)/1_2_yosys.v $(eco_from)/1_synth.odb $(eco_from)/1_synth.sdc $(eco_from)/scan_chains.txt $(flow_results)/
	cp $(eco_from)/6_1_fill.sdc $(flow_results)/6_1_fill.sdc
	set -o pipefail; ODB=$(eco_from)/6_final.odb OUT=$(flow_results)/6_1_fill.odb OUT_DIR=$(eco_work) NETS=$(ECO_NETS) \
	  FLOW_DIR_RSMP=$(CURDIR)/flow NUM_CORES=$(ECO_THREADS) \
	  openroad -no_splash -threads $(ECO_THREADS) -exit flow/eco_reroute.tcl 2>&1 | tee $(eco_work)/eco_reroute.log
	$(orfs) do-6_report do-gds
