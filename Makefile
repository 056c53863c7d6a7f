SHELL := bash
CONFIG := signoff/rsmp.toml
PYTEST := python3 -m pytest -q -p no:cacheprovider

.PHONY: all ci model cases function bench mutants coverage early signoff record clean-build

all: ci

include flow/flow.mk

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

# landing checks: model, bench and mutants, and the flow through global placement
ci: model function early

signoff:
	signoff run $(CONFIG)

record:
	signoff run $(CONFIG) --record
