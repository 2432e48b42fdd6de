SHELL := /bin/bash
.ONESHELL:
.DEFAULT_GOAL := ci

CONFIG := signoff/uoc.toml

# FUNCTION
.PHONY: bench coverage mutants early ci
bench:
	signoff run $(CONFIG) --only lock,design,bench

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

-include flow/flow.mk
-include flow/views.mk
-include checks/checks.mk
-include murphi/model.mk

early: place
	signoff run $(CONFIG) --early build/flow/place.odb

# HAND-OFF TABLES
# The pin and port tables of the hand-off note's Integration section.
.PHONY: port-summary
port-summary:
	python3 flow/port_summary.py build/views/uoc_SS.lib build/views/uoc_FF.lib --def build/flow/final.def

# SIGN-OFF
# The whole run from a clean checkout: flow to GDS, the hand-off views, the sign-off command in every
# mode, and the project's own checks. The own checks run whatever the command's verdict, and make
# then fails if the command failed.
.PHONY: signoff
# A recorded run passes SIGNOFF_FLAGS="--record -j 12".
SIGNOFF_FLAGS ?=
signoff:
	set -e
	$(MAKE) final
	$(MAKE) views
	status=0
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=$$?
	$(MAKE) checks
	exit $$status

# CI
# Make runs each recipe as one shell script here, which without set -e would end on the status of its
# last line alone.
# The flow through placement and its bad cases run beside the bench, coverage, mutants and the depth
# check, which do not read them. The bad cases of the floorplan stage run while placement does.
ci:
	set -e
	mkdir -p build
	$(MAKE) -j 3 --output-sync=target check-floorplan > build/ci_place.log 2>&1 &
	place=$$!
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants || { wait $$place; exit 1; }
	$(MAKE) check-depths || { wait $$place; exit 1; }
	wait $$place || { tail -n 40 build/ci_place.log; echo "ci: the flow through placement or its checks failed"; exit 1; }
	cat build/ci_place.log
	signoff run $(CONFIG) --early build/flow/place.odb
