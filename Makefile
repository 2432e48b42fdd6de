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

# LAYOUT
# The flow builds the layout from the RTL in build/flow. The views, the port tables and the own
# checks read it there.
LAYOUT ?= build/flow
VIEWS_INPUT := $(LAYOUT)

-include flow/flow.mk
-include flow/views.mk
-include checks/checks.mk
-include murphi/model.mk

early: place
	signoff run $(CONFIG) --early build/flow/place.odb

# RELEASE 1.0
# Layout R7 as released, rebuilt from the release commit in a worktree of its own. That commit's
# flow pins every stage's thread count, so the rebuilt database repeats R7.
RELEASE_1_0 := 8f13b75
RELEASE_1_0_TREE := build/release-1.0
.PHONY: release-1.0 release-1.0-signoff
release-1.0:
	set -e
	mkdir -p build
	if [ ! -e $(RELEASE_1_0_TREE)/.git ]; then git worktree prune; git worktree add --detach $(RELEASE_1_0_TREE) $(RELEASE_1_0); fi
	test "$$(git -C $(RELEASE_1_0_TREE) rev-parse --short=7 HEAD)" = "$(RELEASE_1_0)"
	$(MAKE) -C $(RELEASE_1_0_TREE) final

# The sign-off command compares the rebuilt layout's figures with the runs table of that commit.
release-1.0-signoff: release-1.0
	cd $(RELEASE_1_0_TREE) && signoff run signoff/uoc.toml --release -j 12

# HAND-OFF TABLES
# The pin and port tables of the hand-off note's Integration section.
.PHONY: port-summary
port-summary:
	python3 flow/port_summary.py build/views/uoc_SS.lib build/views/uoc_FF.lib --def $(LAYOUT)/final.def

# SIGN-OFF
# The whole run from a clean checkout: the flow to GDS, the hand-off views, the sign-off command in
# every mode, and the project's own checks. The own checks run whatever the command's verdict, and
# make then fails if the command failed.
.PHONY: signoff
# A recorded run passes SIGNOFF_FLAGS="--record -j 12".
SIGNOFF_FLAGS ?=
signoff:
	set -e
	$(MAKE) final
	$(MAKE) views
	status=0
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=$$?
	$(MAKE) checks || status=1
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
