# the project's own physical checks; CHECK_ODB names the database, CHECK_SPEF_ss/tt/ff each corner's extraction
checks_dir := build/checks
CHECK_ODB ?= $(flow_results)/6_final.odb

.PHONY: check-utilization check-clock-tree ir-sources net-detours

check-utilization:
	mkdir -p $(checks_dir)
	set -o pipefail; ODB=$(CHECK_ODB) SYNTH_ODB=$(flow_results)/1_synth.odb CONFIG=flow/config.mk \
	  openroad -no_splash -exit scripts/check_utilization.tcl | tee $(checks_dir)/utilization.txt

# one session per corner, one after the other; every corner runs before the verdict
check-clock-tree: kit
	mkdir -p $(checks_dir)
	status=0; $(foreach corner,ss tt ff,\
	  ODB=$(CHECK_ODB) CORNER=$(corner) SPEF=$(CHECK_SPEF_$(corner)) SRAM_LIB=$(flow_kit)/$(sram).lib SDC=flow/rsmp_func.sdc \
	  openroad -no_splash -threads 4 -exit scripts/check_clock_tree.tcl > $(checks_dir)/clock_tree_$(corner).txt || status=1; \
	  cat $(checks_dir)/clock_tree_$(corner).txt;) exit $$status

ir-sources:
	mkdir -p $(checks_dir)
	ODB=$(CHECK_ODB) OUT=$(checks_dir)/ir_sources.toml openroad -no_splash -exit scripts/ir_sources.tcl

# Routed nets that reach far beyond their pins (a report; it fails only on a database without routes)
net-detours:
	mkdir -p $(checks_dir)
	set -o pipefail; ODB=$(CHECK_ODB) openroad -no_splash -exit scripts/net_detours.tcl | tee $(checks_dir)/net_detours.txt

# Each check on a bad input: the run must fail with the named message. The bad databases are made
# from CHECK_ODB (a placed database with a tree) under build/checks/bad.
bad := $(checks_dir)/bad
expect_fail = if $(1) > $(bad)/$(2).txt 2>&1; then echo "$(2): passed on a bad input"; exit 1; fi; \
  grep -q '$(3)' $(bad)/$(2).txt || { echo "$(2): no '$(3)' in $(bad)/$(2).txt"; exit 1; }; \
  grep '^FAIL' $(bad)/$(2).txt

.PHONY: check-cases
check-cases: kit
	mkdir -p $(bad)
	ODB=$(CHECK_ODB) OUT=$(bad)/shrunk_core.odb openroad -no_splash -exit tests/cases/checks/shrink_core.tcl
	$(call expect_fail,ODB=$(bad)/shrunk_core.odb SYNTH_ODB=$(flow_results)/1_synth.odb CONFIG=flow/config.mk \
	  openroad -no_splash -exit scripts/check_utilization.tcl,utilization_shrunk_core,FAIL  final_utilization)
	$(call expect_fail,ODB=$(CHECK_ODB) SYNTH_ODB=$(flow_results)/1_synth.odb CONFIG=tests/cases/checks/wrong_utilization.mk \
	  openroad -no_splash -exit scripts/check_utilization.tcl,utilization_wrong_config,FAIL  starting_utilization)
	$(call expect_fail,ODB=$(flow_results)/3_place.odb CORNER=tt SRAM_LIB=$(flow_kit)/$(sram).lib SDC=flow/rsmp_func.sdc \
	  openroad -no_splash -threads 4 -exit scripts/check_clock_tree.tcl,clock_tree_no_tree,no tree is built)
	$(call expect_fail,ODB=$(CHECK_ODB) CORNER=tt SRAM_LIB=$(flow_kit)/$(sram).lib SDC=tests/cases/checks/missing_clock.sdc \
	  openroad -no_splash -threads 4 -exit scripts/check_clock_tree.tcl,clock_tree_missing_clock,cfg_clk: no such clock)
	ODB=$(CHECK_ODB) SRAM_LIB=$(flow_kit)/$(sram).lib OUT=$(bad)/no_clock_nets.spef \
	  openroad -no_splash -exit tests/cases/checks/spef_without_clock_nets.tcl
	$(call expect_fail,ODB=$(CHECK_ODB) CORNER=tt SPEF=$(bad)/no_clock_nets.spef SRAM_LIB=$(flow_kit)/$(sram).lib SDC=flow/rsmp_func.sdc \
	  openroad -no_splash -threads 4 -exit scripts/check_clock_tree.tcl,clock_tree_spef_without_clock_nets,clock nets have no parasitics)
	ODB=$(CHECK_ODB) OUT=$(bad)/no_ground_straps.odb openroad -no_splash -exit tests/cases/checks/drop_ground_straps.tcl
	$(call expect_fail,ODB=$(bad)/no_ground_straps.odb OUT=$(bad)/ir_sources.toml \
	  openroad -no_splash -exit scripts/ir_sources.tcl,ir_sources_no_ground_straps,no GROUND net has a met5 strap)
	ODB=$(CHECK_ODB) OUT=$(bad)/short_power_strap.odb openroad -no_splash -exit tests/cases/checks/shorten_power_strap.tcl
	$(call expect_fail,ODB=$(bad)/short_power_strap.odb OUT=$(bad)/ir_sources.toml \
	  openroad -no_splash -exit scripts/ir_sources.tcl,ir_sources_short_strap,end short of the die)
	$(call expect_fail,ODB=$(flow_results)/2_floorplan.odb FLOW_DIR_RSMP=$(CURDIR)/flow \
	  openroad -no_splash -exit tests/cases/checks/rows_by_height.tcl,port_registers_rows_by_height,FLW-0940)
	$(call expect_fail,ODB=$(flow_results)/3_place.odb \
	  openroad -no_splash -exit scripts/net_detours.tcl,net_detours_unrouted,FLW-0904)
	$(call expect_fail,python3 \
	  scripts/sram_macro_pins.py tests/cases/checks/max_slew_unreadable bad,sram_pins_unreadable_line,cannot read line)
	$(call expect_fail,python3 \
	  scripts/sram_macro_pins.py tests/cases/checks/max_slew_empty bad,sram_pins_no_report,no max_slew.rpt)

# Scan chain flush of a netlist written from FLUSH_ODB (default: the placed database), with the
# chain file of the stitch step, then the bad inputs that must each fail it.
FLUSH_ODB ?= $(flow_results)/3_place.odb
.PHONY: scan-flush
scan-flush:
	mkdir -p build/flush
	ODB=$(FLUSH_ODB) NETLIST=build/flush/netlist.v \
	  openroad -no_splash -threads 2 -exit tests/scan_flush/write_netlist.tcl
	NETLIST=build/flush/netlist.v CHAINS=$(flow_results)/scan_chains.txt OUT=build/flush/run bash tests/scan_flush/run.sh
	NETLIST=build/flush/netlist.v CHAINS=$(flow_results)/scan_chains.txt OUT=build/flush/cases bash tests/cases/scan_flush/run_cases.sh

# IR drop maps from a sign-off run's ir/ folder (IR_DIR), one PNG per supply net, at the typical
# corner's 1.8 V
IR_DIR ?= build/signoff/final/ir
.PHONY: ir-map
ir-map:
	mkdir -p $(checks_dir)
	python3 scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv 1.8 $(checks_dir)/ir_VDD.png
	python3 scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv 1.8 $(checks_dir)/ir_VSS.png ground
