SHELL := bash
CONFIG := signoff/rsmp.toml
PYTEST := python3 -m pytest -q -p no:cacheprovider

.PHONY: all ci model cases function bench coverage early check-floorplan xcheck reset-edges signoff record

all: ci

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco.mk
include flow/release.mk

# model and its unit tests
model:
	$(PYTEST) model

# vectors for the bench, written by the model's generator
cases:
	python3 model/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-function

# sign-off's coverage check over every bench run, at its bar of 90% of lines and of branches
coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff-coverage

# constraints and taps on the placed database, every mode and corner
early: place
	signoff run $(CONFIG) --early $(flow_results)/3_place.odb --out build/signoff-early

# the placed design and the flow's settings against the plan's floorplan targets
check-floorplan: place
	ODB=$(flow_results)/3_place.odb SYNTH_STAT=$(flow_reports)/synth_stat.txt CONFIG=flow/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh

# every bench run with a checker bound into rsmp: another domain's reset and the channel clear
# change only at edges of the clock that uses them
reset-edges:
	bash tb/reset_edges.sh

# landing checks: model, coverage, bench and mutants, four-state and reset-edge checks, and the flow
# through placement
ci: model coverage function xcheck reset-edges early check-floorplan scan-flush

# The recorded layout from a clean checkout to GDS (flow/release.mk: f1 and its six ECOs), then
# sign-off and the project's own layout checks on it.
signoff: release
	$(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=$(RELEASE_VARIANT)

# Sign-off and the project's own layout checks on FLOW_VARIANT's GDS. Every check runs before the
# verdict. The clock-tree check reads sign-off's extraction of each corner.
signoff_out := build/signoff/final
.PHONY: signoff-checks
signoff-checks:
	status=0; \
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) --out $(signoff_out) || status=1; \
	$(MAKE) --no-print-directory check-utilization || status=1; \
	mkdir -p $(checks_dir); \
	for corner in ss tt ff; do \
	  spef=$$(ls $(signoff_out)/parasitics/*$${corner}*.spef 2>/dev/null | head -1); \
	  if [ -z "$$spef" ]; then echo "FAIL  no $$corner parasitics in $(signoff_out)/parasitics"; status=1; continue; fi; \
	  ODB=$(CHECK_ODB) CORNER=$$corner SPEF=$$spef SRAM_LIB=$(flow_kit)/$(sram).lib SDC=flow/rsmp_func.sdc \
	    openroad -no_splash -threads 4 -exit scripts/check_clock_tree.tcl > $(checks_dir)/clock_tree_$$corner.txt || status=1; \
	  cat $(checks_dir)/clock_tree_$$corner.txt; \
	done; \
	$(MAKE) --no-print-directory scan-flush FLUSH_ODB=$(flow_results)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

record:
	signoff run $(CONFIG) --record
