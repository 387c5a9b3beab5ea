# che_node: RTL to GDS and the checks around it

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/che_node.toml

include flow/flow.mk
include $(wildcard flow/pnr.mk flow/checks.mk)

.PHONY: selftest cases bench fourstate model ci signoff

# reference model
selftest:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py --check

# testbench, coverage, mutants and design rules
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

fourstate:
	tb/fourstate/run.sh

# protocol model, outside CI
model:
	model/murphi/run.sh

# what CI runs on every landing, the bench beside the flow
.PHONY: ci-function ci-flow
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function: selftest cases fourstate bench

ci-flow: check_floorplan signoff_early

# The whole sign-off from a clean checkout: the block to GDS, its views and
# timing reports, the sign-off command, then the own checks on the routed
# database. The checks run whatever the verdict, and the target fails if
# either part failed. A closing run that renews the release's views and
# figures sets SIGNOFF_RECORD=1: its views are copied to views/ and the
# sign-off runs with --record, which writes runs/signoff.csv.
SIGNOFF_RECORD ?= 0
signoff: pnr views
	$(if $(filter 1,$(SIGNOFF_RECORD)),$(MAKE) --no-print-directory views_commit &&) \
	  signoff run $(SIGNOFF_CONFIG) $(if $(filter 1,$(SIGNOFF_RECORD)),--record); verdict=$$?; \
	  $(MAKE) --no-print-directory -k checks; checks=$$?; \
	  exit $$(( verdict || checks ))

# layout picture for a run record (SNAPSHOT_DB, SNAPSHOT_PNG)
SNAPSHOT_WIRES ?= 0
SNAPSHOT_CLOCK ?= 0
.PHONY: snapshot
snapshot:
	SNAPSHOT_DB=$(SNAPSHOT_DB) SNAPSHOT_PNG=$(SNAPSHOT_PNG) SNAPSHOT_WIRES=$(SNAPSHOT_WIRES) \
	  SNAPSHOT_CLOCK=$(SNAPSHOT_CLOCK) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CHE_ROOT)/flow/snapshot.tcl
