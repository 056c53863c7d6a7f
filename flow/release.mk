# The recorded layout, variant f7 of run full-r13, rebuilt from a clean checkout: f1 from the flow
# with the settings it ran with, then the six ECOs f2 to f7 in order, each with its fix script
# (eco/) and the stage's settings of its own run. Each step runs again only when the content of its
# inputs has changed (a stamp of sha1 sums under build/flow/stamps), not their dates, so a restored
# build folder under a new checkout is reused. The instance names in the fix scripts are those of
# f1's netlist and the ECOs before; a script stops with an error where a name is missing. So the
# chain holds only while f1's inputs stand as they are: a change to any of them rebuilds f1 from
# the changed flow, and the fix scripts will then no longer find their cells.
RELEASE_VARIANT := f7
release_stamps := $(flow_work)/stamps
release_results = $(flow_work)/results/sky130hd/rsmp/$(1)/6_final.odb

# f1: every input of the flow but the ECO stage's own files; RSMP_FOREIGN_INPUTS = 0 as the flow
# of a40f9fd had no foreign-input delay cells after the tree (they came with eco/f1_fixes.tcl)
release_f1_inputs := $(sort $(wildcard rtl/*.sv) $(filter-out flow/eco_%,$(wildcard flow/*.tcl flow/*.sdc)) \
  flow/config.mk flow/flow.mk scripts/sram_liberty.py scripts/sram_lef.py)
release_f1_settings := FLOW_VARIANT=f1 RSMP_FOREIGN_INPUTS=0 NUM_CORES=8

# one ECO step: variant, variant it starts from, and the settings of `make eco` that made it
release_eco_settings_f2 := ECO_FROM=f1 ECO_REPAIRS=2 ECO_SCRIPT=eco/f1_fixes.tcl ECO_DETOUR_GUIDES=box \
  ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3 ECO_SCRIPT_AT=extraction ECO_HOLD_RESET_PINS=0
release_eco_settings_f3 := ECO_FROM=f2 ECO_REPAIRS=0 ECO_SCRIPT=eco/f2_fixes.tcl ECO_DETOUR_GUIDES=box ECO_THREADS=8
release_eco_settings_f4 := ECO_FROM=f3 ECO_REPAIRS=0 ECO_SCRIPT=eco/f3_fixes.tcl ECO_DETOUR_GUIDES=box ECO_THREADS=5
release_eco_settings_f5 := ECO_FROM=f4 ECO_REPAIRS=2 ECO_SCRIPT=eco/f4_fixes.tcl ECO_DETOUR_GUIDES=box \
  ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3
release_eco_settings_f6 := ECO_FROM=f5 ECO_REPAIRS=2 ECO_SCRIPT=eco/f5_fixes.tcl ECO_DETOUR_GUIDES=box \
  ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3
release_eco_settings_f7 := ECO_FROM=f6 ECO_REPAIRS=2 ECO_SCRIPT=eco/f6_fixes.tcl ECO_DETOUR_GUIDES=box \
  ECO_THREADS=8 ECO_ANTENNA_ROUNDS=3
release_eco_inputs := $(sort $(wildcard eco/*.tcl flow/eco_*.tcl flow/*.tcl) flow/eco.mk scripts/handoff/spef.tcl \
  scripts/net_detours.tcl)

# $(call release_step,VARIANT,PREVIOUS_STAMP,INPUTS,SETTINGS,COMMAND): runs COMMAND unless the stamp
# holds the same sum and the variant's routed database is there
define release_step
	mkdir -p $(release_stamps)
	sum=$$( { cat $(2) 2>/dev/null; sha1sum $(3); echo "$(4)"; } | sha1sum | cut -d' ' -f1 ); \
	if [ "$$sum" = "$$(cat $(release_stamps)/$(1) 2>/dev/null)" ] && [ -s $(call release_results,$(1)) ]; then \
	  echo "$(1): inputs unchanged, $(call release_results,$(1)) kept"; \
	else \
	  rm -f $(release_stamps)/$(1) && $(5) && test -s $(call release_results,$(1)) && echo "$$sum" > $(release_stamps)/$(1); \
	fi
endef

.PHONY: release release-f1 release-f2 release-f3 release-f4 release-f5 release-f6 release-f7
release: release-$(RELEASE_VARIANT)

release-f1: kit
	$(call release_step,f1,/dev/null,$(release_f1_inputs),$(release_f1_settings),$(MAKE) --no-print-directory finish $(release_f1_settings))

# f(N) from f(N-1)
define release_eco_rule
release-$(1): release-$(2)
	$$(call release_step,$(1),$$(release_stamps)/$(2),$$(release_eco_inputs),$$(release_eco_settings_$(1)),$$(MAKE) --no-print-directory eco FLOW_VARIANT=$(1) $$(release_eco_settings_$(1)))
endef
$(eval $(call release_eco_rule,f2,f1))
$(eval $(call release_eco_rule,f3,f2))
$(eval $(call release_eco_rule,f4,f3))
$(eval $(call release_eco_rule,f5,f4))
$(eval $(call release_eco_rule,f6,f5))
$(eval $(call release_eco_rule,f7,f6))
