.ONESHELL:

FLOW_BUILD ?= build/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
FLOW_YOSYS := TMPDIR=/tmp yosys -c

# A stage reruns only when the content of its inputs changes. Each stage's stamp holds the hashes
# of its inputs and is rewritten only when they differ, so dates alone never start a stage.
define flow_stamp
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define flow_run
	@echo "$(1): $(2)"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1).log; echo "$(1) failed, see $(FLOW_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: synth floorplan place scan clock global_route detailed_route route_repair eco final flow-always check-flow check-floorplan-bad check-floorplan flow-clean

flow-always:

# LIBRARIES
FLOW_LIBRARIES := $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_*.lib*) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

$(FLOW_BUILD)/lib/unpacked: $(FLOW_LIBRARIES)
	@mkdir -p $(FLOW_BUILD)/lib
	@for file in $^; do \
		case $$file in \
			*.gz) gzip -dc $$file > $(FLOW_BUILD)/lib/$$(basename $$file .gz) ;; \
			*) cp $$file $(FLOW_BUILD)/lib/ ;; \
		esac; \
	done
	@touch $@

# SYNTHESIS
# synth.tcl reads the same list: RTL_FILES from the environment, else design.json, else rtl/*.sv.
FLOW_RTL := $(or $(RTL_FILES),$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv))))

$(FLOW_BUILD)/synth.stamp: $(FLOW_RTL) $(wildcard design.json) flow/synth.tcl flow/setup.tcl flow-always
	$(flow_stamp)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,synth,$(FLOW_YOSYS) flow/synth.tcl)

synth: $(FLOW_BUILD)/synth.v

# FLOORPLAN
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/setup.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

floorplan: $(FLOW_BUILD)/floorplan.odb

# PLACEMENT
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb flow/place.tcl flow/report.tcl flow/setup.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,place,$(FLOW_OPENROAD) flow/place.tcl)
	@cat $(FLOW_BUILD)/place.summary

place: $(FLOW_BUILD)/place.odb

# SCAN
$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/place.odb flow/scan.tcl flow/scan_enable_report.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,scan,$(FLOW_OPENROAD) flow/scan.tcl)
	$(call flow_run,scan_enable_report,$(FLOW_OPENROAD) flow/scan_enable_report.tcl)
	@grep -E "^(scan flops|chain|lockup|scan enable)" $(FLOW_BUILD)/scan.log
	@cat $(FLOW_BUILD)/scan_enable.rpt

scan: $(FLOW_BUILD)/scan.odb

# CLOCK TREE
$(FLOW_BUILD)/clock.stamp: $(FLOW_BUILD)/scan.odb flow/clock.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/clock.odb: $(FLOW_BUILD)/clock.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,clock,$(FLOW_OPENROAD) flow/clock.tcl)
	@grep -E "^macro clock|^leaf|CTS-0018" $(FLOW_BUILD)/clock.log

$(FLOW_BUILD)/clock_repair.stamp: $(FLOW_BUILD)/clock.odb flow/clock_repair.tcl flow/clock_report.tcl flow/stage_report.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/clock_repair.odb: $(FLOW_BUILD)/clock_repair.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,clock_repair,$(FLOW_OPENROAD) flow/clock_repair.tcl)
	@cat $(FLOW_BUILD)/clock_tree.summary $(FLOW_BUILD)/clock_repair.summary

clock: $(FLOW_BUILD)/clock_repair.odb

# ROUTING
$(FLOW_BUILD)/global_route.stamp: $(FLOW_BUILD)/clock_repair.odb flow/global_route.tcl flow/stage_report.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,global_route,$(FLOW_OPENROAD) flow/global_route.tcl)
	@cat $(FLOW_BUILD)/global_route.summary

global_route: $(FLOW_BUILD)/global_route.odb

$(FLOW_BUILD)/detailed_route.stamp: $(FLOW_BUILD)/global_route.odb flow/detailed_route.tcl flow/setup.tcl flow-always
	$(flow_stamp)

$(FLOW_BUILD)/detailed_route.odb: $(FLOW_BUILD)/detailed_route.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,detailed_route,$(FLOW_OPENROAD) flow/detailed_route.tcl)
	@grep -E "Total number of violations|DRT-0198|violations" $(FLOW_BUILD)/detailed_route.log | tail -n 3

detailed_route: $(FLOW_BUILD)/detailed_route.odb

# REPAIR ON EXTRACTED WIRES
$(FLOW_BUILD)/route_repair.stamp: $(FLOW_BUILD)/detailed_route.odb flow/route_extract.tcl flow/route_repair.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/route_repair.odb: $(FLOW_BUILD)/route_repair.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,route_extract,$(FLOW_OPENROAD) flow/route_extract.tcl)
	$(call flow_run,route_repair,$(FLOW_OPENROAD) flow/route_repair.tcl)
	@grep -E "^route repair" $(FLOW_BUILD)/route_repair.log
	@grep -E "Total number of violations|DRT-0199" $(FLOW_BUILD)/route_repair.log | tail -n 1

route_repair: $(FLOW_BUILD)/route_repair.odb

# ECO
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route_repair.odb flow/eco.tcl flow/eco_apply.tcl flow/stage_report.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,eco,$(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,eco_apply,$(FLOW_OPENROAD) flow/eco_apply.tcl)
	@grep -E "^eco" $(FLOW_BUILD)/eco.log $(FLOW_BUILD)/eco_apply.log
	@cat $(FLOW_BUILD)/eco.summary

eco: $(FLOW_BUILD)/eco.odb

# FINAL
$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.odb flow/final.tcl flow/stage_report.tcl flow/setup.tcl flow/backend.tcl flow/constraints/uoc_func.sdc flow-always
	$(flow_stamp)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp | $(FLOW_BUILD)/lib/unpacked
	$(call flow_run,final,$(FLOW_OPENROAD) flow/final.tcl)
	@cat $(FLOW_BUILD)/final.summary

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py
	$(call flow_run,stream,klayout -zz -r flow/stream.py)
	@tail -n 1 $(FLOW_BUILD)/stream.log

final: $(FLOW_BUILD)/final.gds

# CHECKS
# Each case is a bad input that must stop the check named after it, with the message given.
FLOW_CASES := \
	unmatched_name:match.nothing \
	unconstrained_endpoint:check_setup \
	unconstrained_output:fetch_ready.*unconstrained \
	illegal_macro:outside.the.core \
	unconnected_supply:unconnected

check-flow: $(FLOW_BUILD)/floorplan.odb
	@for entry in $(FLOW_CASES); do
		name=$${entry%%:*}; expected=$${entry#*:}; log=$(FLOW_BUILD)/case_$$name.log
		if $(FLOW_OPENROAD) tests/cases/flow_$$name.tcl > $$log 2>&1; then
			echo "case $$name: the flow passed a bad input"; exit 1
		elif grep -q -E "$$expected" $$log; then
			echo "case $$name: stopped as required"
		else
			tail -n 20 $$log; echo "case $$name: failed without the expected message"; exit 1
		fi
	done

check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@log=$(FLOW_BUILD)/case_floorplan_bad.log
	if FLOW_CASE=tests/cases/flow_floorplan_bad.tcl $(FLOW_OPENROAD) flow/check_floorplan.tcl > $$log 2>&1; then
		cat $$log; echo "case floorplan_bad: the floorplan check passed a bad input"; exit 1
	elif grep -q "FLOORPLAN FAIL" $$log; then
		grep "^floorplan:" $$log; echo "case floorplan_bad: failed as required"
	else
		tail -n 20 $$log; echo "case floorplan_bad: failed without a verdict"; exit 1
	fi

check-floorplan: $(FLOW_BUILD)/place.odb check-floorplan-bad check-flow
	$(call flow_run,check_floorplan,$(FLOW_OPENROAD) flow/check_floorplan.tcl)
	@tail -n 1 $(FLOW_BUILD)/check_floorplan.log

flow-clean:
	rm -rf $(FLOW_BUILD)

# LAYOUT PICTURE
# Both pictures are generated by these targets: doc/images/placed.png from the placed database for a
# quick look, doc/images/routed.png from the final database for the README.
.PHONY: image image-routed
image: $(FLOW_BUILD)/place.odb
	$(call flow_run,layout_image_cells,env IMAGE_STAGE=place $(FLOW_OPENROAD) flow/layout_image.tcl)
	$(call flow_run,layout_image,env IMAGE_STAGE=place klayout -zz -r flow/layout_image.py)
	@grep "^layout image" $(FLOW_BUILD)/layout_image.log

image-routed: $(FLOW_BUILD)/final.odb
	$(call flow_run,layout_image_routed_cells,env IMAGE_STAGE=final $(FLOW_OPENROAD) flow/layout_image.tcl)
	$(call flow_run,layout_image_routed,env IMAGE_STAGE=final klayout -zz -r flow/layout_image.py)
	@grep "^layout image" $(FLOW_BUILD)/layout_image_routed.log
