# ORFS stages for rsmp, run from the project's root; results under build/flow/
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
flow_work := $(CURDIR)/build/flow
flow_kit := $(flow_work)/kit
flow_results := $(flow_work)/results/sky130hd/rsmp/$(FLOW_VARIANT)
flow_reports := $(flow_work)/reports/sky130hd/rsmp/$(FLOW_VARIANT)
sram := sky130_sram_2kbyte_1rw1r_32x512_8
sram_views := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
slow_libs := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(flow_kit)/$(sram).lib
orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(flow_work) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8

.PHONY: kit synth floorplan place place-reports cts route finish
kit: $(flow_kit)/$(sram).lib $(flow_kit)/$(sram).lef

$(flow_kit)/$(sram).lib: scripts/sram_liberty.py
	mkdir -p $(@D)
	python3 scripts/sram_liberty.py $(sram_views)/lib/$(sram)_TT_1p8V_25C.lib $@

$(flow_kit)/$(sram).lef: scripts/sram_lef.py
	mkdir -p $(@D)
	python3 scripts/sram_lef.py $(sram_views)/lef/$(sram).lef $@

synth floorplan place cts route finish: kit
	$(orfs) $@

# units, slow-corner timing, a trial global route and a picture of the placed design
place-reports:
	python3 scripts/synth_units.py $(flow_reports)/synth_stat.txt > $(flow_reports)/synth_units.txt
	ODB=$(flow_results)/3_place.odb SDC=flow/rsmp_func.sdc LIBS="$(slow_libs)" \
	  openroad -no_splash -threads 8 -exit scripts/place_timing.tcl > $(flow_reports)/place_timing_ss.txt
	ODB=$(flow_results)/3_place.odb GUIDES=$(flow_work)/objects/sky130hd/rsmp/$(FLOW_VARIANT)/trial_route.guide \
	  REPORT=$(flow_reports)/trial_route_congestion.rpt \
	  openroad -no_splash -threads 8 -exit scripts/place_congestion.tcl > $(flow_reports)/trial_route.txt
	mkdir -p $(flow_work)/images
	ODB=$(flow_results)/3_place.odb PNG=$(flow_work)/images/rsmp_$(FLOW_VARIANT)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/layout_image.tcl
