# Tern-DSS build and check targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/tern_dss.toml
THREADS ?= 8

.PHONY: all ci model model-test bench bench-quick signoff clean-signoff

all: place

# Reference model unit tests
model-test:
	$(PYTHON) model/test_tern_dss_model.py

# Murphi models, outside CI
model:
	model/murphi/run.sh build/model

# Bench, design and lock checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

include flow/flow.mk
include tb/verify.mk

# Checks that CI runs on every landing
ci: model-test bench ci-coverage ci-seeds link-check take-check ci-flow
	@echo "ci: every step above passed"
