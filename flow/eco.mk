.ONESHELL:

# RELEASE 1.1 ON LAYOUT R7
# The functional change of release 1.1 is made on the released database of R7, rebuilt by the
# release-1.0 target, and never by a new implementation.
ECO_BUILD := build/eco
ECO_START := $(RELEASE_1_0_TREE)/build/flow
ECO_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
ECO_SESSION = env FLOW_BUILD=$(ECO_BUILD) ECO_PREFIX=eco
# Two registers feed a port through a new gate, so they took the name of the wire behind it.
ECO_RENAMES := --rename 'fetch_ready_registered$$_SDFF_PP0_=fetch_ready$$_SDFF_PP0_' \
	--rename 'ring_out_valid_registered$$_SDFF_PP0_=ring_out_valid$$_SDFF_PP0_'
ECO_LIBERTY := --liberty '$(FLOW_BUILD)/lib/asap7sc7p5t_*_SS_*.lib' --liberty '$(FLOW_BUILD)/lib/fakeram*.lib'
ECO_MODES := func shift bist

define eco_stamp
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define eco_run
	@echo "$(1): $(2)"
	@$(2) > $(ECO_BUILD)/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/$(1).log; echo "$(1) failed, see $(ECO_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: eco eco-final

$(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_START)/synth.v:
	$(MAKE) release-1.0

# The stages read the unpacked Liberty of the main build.
$(ECO_BUILD)/lib: | $(FLOW_BUILD)/lib/unpacked
	@mkdir -p $(ECO_BUILD)
	ln -sfn $(abspath $(FLOW_BUILD)/lib) $@

# CONES
$(ECO_BUILD)/patch.stamp: $(FLOW_BUILD)/synth.v $(ECO_START)/synth.v flow/eco_cones.py flow-always
	$(eco_stamp)

$(ECO_BUILD)/patch.json: $(ECO_BUILD)/patch.stamp | $(ECO_BUILD)/lib
	$(call eco_run,patch,python3 flow/eco_cones.py $(ECO_START)/synth.v $(FLOW_BUILD)/synth.v $@ $(ECO_LIBERTY) $(ECO_RENAMES))
	@grep -E "^eco cones: [0-9]" $(ECO_BUILD)/patch.log

# HOLD ON THE RELEASED LAYOUT
$(ECO_BUILD)/hold_start.stamp: $(ECO_START)/final.odb $(ECO_START)/final.spef flow/eco_hold.tcl flow/setup.tcl flow/backend.tcl \
	$(foreach mode,$(ECO_MODES),flow/constraints/uoc_$(mode).sdc) flow-always
	$(eco_stamp)

$(ECO_BUILD)/hold_start_%.txt: $(ECO_BUILD)/hold_start.stamp | $(ECO_BUILD)/lib
	$(call eco_run,hold_start_$*,$(ECO_SESSION) ECO_DATABASE=$(ECO_START)/final.odb ECO_SPEF=$(ECO_START)/final.spef \
		ECO_MODE=$* ECO_LIST=$@ $(ECO_OPENROAD) flow/eco_hold.tcl)
	@grep "^eco hold" $(ECO_BUILD)/hold_start_$*.log

# PATCH, DELAYS AND ROUTE
$(ECO_BUILD)/functional.stamp: $(ECO_START)/final.odb $(ECO_BUILD)/patch.json $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/hold_start_$(mode).txt) \
	flow/functional_eco.tcl flow/setup.tcl flow/backend.tcl flow-always
	$(eco_stamp)

$(ECO_BUILD)/functional.odb: $(ECO_BUILD)/functional.stamp | $(ECO_BUILD)/lib
	$(call eco_run,functional,$(ECO_SESSION) ECO_START=$(ECO_START)/final.odb ECO_PATCH=$(ECO_BUILD)/patch.json \
		ECO_HOLD_LISTS="$(foreach mode,$(ECO_MODES),$(ECO_BUILD)/hold_start_$(mode).txt)" ECO_OUTPUT=$@ \
		$(ECO_OPENROAD) flow/functional_eco.tcl)
	@grep -E "^eco" $(ECO_BUILD)/functional.log

# SECOND ROUND
# The patched cones and the delay cells are timed on their own extracted wires, and any endpoint
# still under the hold margin gets its delay in a second round on the routed database.
$(ECO_BUILD)/functional.spef: $(ECO_BUILD)/functional.odb flow/eco_extract.tcl
	$(call eco_run,functional_extract,$(ECO_SESSION) ECO_DATABASE=$< ECO_SPEF=$@ $(ECO_OPENROAD) flow/eco_extract.tcl)

$(ECO_BUILD)/hold_functional_%.txt: $(ECO_BUILD)/functional.spef flow/eco_hold.tcl flow/constraints/uoc_%.sdc | $(ECO_BUILD)/lib
	$(call eco_run,hold_functional_$*,$(ECO_SESSION) ECO_DATABASE=$(ECO_BUILD)/functional.odb ECO_SPEF=$< \
		ECO_MODE=$* ECO_LIST=$@ $(ECO_OPENROAD) flow/eco_hold.tcl)
	@grep "^eco hold" $(ECO_BUILD)/hold_functional_$*.log

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/functional.odb $(foreach mode,$(ECO_MODES),$(ECO_BUILD)/hold_functional_$(mode).txt) | $(ECO_BUILD)/lib
	$(call eco_run,eco_round_2,$(ECO_SESSION) ECO_PREFIX=eco_round_2 ECO_START=$< ECO_PATCH= \
		ECO_HOLD_LISTS="$(foreach mode,$(ECO_MODES),$(ECO_BUILD)/hold_functional_$(mode).txt)" ECO_OUTPUT=$@ \
		$(ECO_OPENROAD) flow/functional_eco.tcl)
	@grep -E "^eco" $(ECO_BUILD)/eco_round_2.log

eco: $(ECO_BUILD)/eco.odb

# FINAL
# The final stage and the stream of the main flow, run on the ECO's folder.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb flow/final.tcl flow/stage_report.tcl | $(ECO_BUILD)/lib
	$(call eco_run,final,$(ECO_SESSION) $(ECO_OPENROAD) flow/final.tcl)
	@cat $(ECO_BUILD)/final.summary

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/stream.py
	$(call eco_run,stream,env FLOW_BUILD=$(ECO_BUILD) klayout -zz -r flow/stream.py)
	@tail -n 1 $(ECO_BUILD)/stream.log

eco-final: $(ECO_BUILD)/final.gds

# HOLD MARGIN
# Every path inside the block needs 6 ps of hold at FF in every mode on the final database. The
# check fails on any endpoint that the hold report lists.
.PHONY: check-hold-margin
check-hold-margin: $(ECO_BUILD)/final.odb | $(ECO_BUILD)/lib
	@missed=0
	for mode in $(ECO_MODES); do
		log=$(ECO_BUILD)/hold_final_$$mode.log
		$(ECO_SESSION) ECO_DATABASE=$(ECO_BUILD)/final.odb ECO_SPEF=$(ECO_BUILD)/final.spef ECO_MODE=$$mode \
			ECO_LIST=$(ECO_BUILD)/hold_final_$$mode.txt $(ECO_OPENROAD) flow/eco_hold.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }
		grep "^eco hold" $$log || { echo "check-hold-margin: FAIL no report line in $$log"; exit 1; }
		count=$$(wc -l < $(ECO_BUILD)/hold_final_$$mode.txt)
		missed=$$((missed + count))
	done
	if [ $$missed -eq 0 ]; then echo "check-hold-margin: PASS no endpoint under 6 ps at FF in any mode"; else echo "check-hold-margin: FAIL $$missed endpoints under 6 ps"; exit 1; fi
