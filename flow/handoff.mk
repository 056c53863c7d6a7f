# hand-off views of the final layout: GDS, LEF, pin order, netlist, SPEF at max and min RC,
# resolved constraints per mode, and timing abstracts at the slow and fast corners
handoff_dir := build/handoff
rcx_rules := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
cell_lib_dir := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
final_odb := $(flow_results)/6_final.odb
handoff_libs_ss := $(cell_lib_dir)/sky130_fd_sc_hd__ss_100C_1v60.lib $(flow_kit)/$(sram).lib
handoff_libs_ff := $(cell_lib_dir)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(flow_kit)/$(sram).lib

.PHONY: handoff
handoff: kit
	mkdir -p $(handoff_dir)
	cp $(flow_results)/6_final.gds $(handoff_dir)/rsmp.gds
	cp $(flow_results)/6_final.v $(handoff_dir)/rsmp.v
	ODB=$(final_odb) LEF=$(handoff_dir)/rsmp.lef PINS=$(handoff_dir)/rsmp_pins.csv \
	  openroad -no_splash -exit scripts/handoff/lef_pins.tcl
	$(foreach rc,max min,ODB=$(final_odb) RULES=$(rcx_rules).$(rc).calibre OUT=$(handoff_dir)/rsmp_$(rc).spef \
	  openroad -no_splash -threads 4 -exit scripts/handoff/spef.tcl &&) true
	$(foreach mode,func shift,ODB=$(final_odb) LIBS="$(handoff_libs_ss)" SPEF=$(handoff_dir)/rsmp_max.spef \
	  SDC=flow/rsmp_$(mode).sdc OUT=$(handoff_dir)/rsmp_$(mode).sdc \
	  openroad -no_splash -exit scripts/handoff/sdc.tcl &&) true
	ODB=$(final_odb) CORNER=ss_100C_1v60 LIBS="$(handoff_libs_ss)" SPEF=$(handoff_dir)/rsmp_max.spef \
	  SDC=flow/rsmp_func.sdc OUT=$(handoff_dir)/rsmp_ss_100C_1v60.lib openroad -no_splash -exit scripts/handoff/liberty.tcl
	ODB=$(final_odb) CORNER=ff_n40C_1v95 LIBS="$(handoff_libs_ff)" SPEF=$(handoff_dir)/rsmp_min.spef \
	  SDC=flow/rsmp_func.sdc OUT=$(handoff_dir)/rsmp_ff_n40C_1v95.lib openroad -no_splash -exit scripts/handoff/liberty.tcl
	ls -l $(handoff_dir)
