SHELL := bash
CONFIG := signoff/rsmp.toml
PYTEST := python3 -m pytest -q -p no:cacheprovider

.PHONY: all ci model cases function bench coverage early check-floorplan xcheck signoff record

all: ci

include flow/flow.mk
include flow/checks.mk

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

# landing checks: model, bench and mutants, four-state check, and the flow through placement
ci: model function xcheck early check-floorplan scan-flush

signoff:
	signoff run $(CONFIG)

record:
	signoff run $(CONFIG) --record
