FLOW_BUILD ?= build/flow
VIEWS_INPUT ?= $(FLOW_BUILD)
VIEWS_BUILD ?= build/views
VIEWS_THREADS ?= 1
VIEWS_CLOCKS ?= propagated
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SESSION = env FLOW_BUILD=$(FLOW_BUILD) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_CLOCKS=$(VIEWS_CLOCKS)

# Each step's wall time and peak memory go to log/STEP.time beside its log. Recipes here also run
# under .ONESHELL, so every line stops the recipe itself when it fails.
define views_run
	@echo "$(1)"
	@/usr/bin/time -o $(VIEWS_BUILD)/log/$(1).time -f "$(1): %e s, %M kB" $(2) > $(VIEWS_BUILD)/log/$(1).log 2>&1 || { tail -n 30 $(VIEWS_BUILD)/log/$(1).log; echo "$(1) failed, see $(VIEWS_BUILD)/log/$(1).log"; exit 1; }
endef

VIEWS_MODES := func shift bist
VIEWS_CORNERS := SS TT FF
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/uoc_$(mode)_$(corner).sdc))
VIEWS := $(addprefix $(VIEWS_BUILD)/,uoc.gds uoc.lef uoc_SS.lib uoc_FF.lib uoc.v uoc.spef) $(VIEWS_CONSTRAINTS)

.PHONY: views check-views-cases check-views-timing-cases views-clean

# Every session takes one thread, so 'make -jN views' keeps to N threads.
views: $(VIEWS) check-views-cases
	@cat $(VIEWS_BUILD)/log/*.time

$(VIEWS_BUILD)/log:
	@mkdir -p $@ $(VIEWS_BUILD)/work

# INPUTS
# The final stage writes its netlist and SPEF beside the database, with no rule of their own.
$(VIEWS_INPUT)/final.v $(VIEWS_INPUT)/final.spef $(VIEWS_INPUT)/final.def: $(VIEWS_INPUT)/final.odb ;

# COPIES
$(VIEWS_BUILD)/uoc.gds: $(VIEWS_INPUT)/final.gds | $(VIEWS_BUILD)/log
	$(call views_run,gds,cp $< $@)

$(VIEWS_BUILD)/uoc.v: $(VIEWS_INPUT)/final.v | $(VIEWS_BUILD)/log
	$(call views_run,netlist,cp $< $@)

$(VIEWS_BUILD)/uoc.spef: $(VIEWS_INPUT)/final.spef | $(VIEWS_BUILD)/log
	$(call views_run,parasitics,cp $< $@)

# CONSTRAINTS
# One session a mode and corner reads the layout as sign-off does and writes the mode's SDC with each
# port budget counted from the clock pin of the register that sign-off takes at that corner. The view
# takes its place once every at_mean_arrival of the SDC has its pin.
VIEWS_CONSTRAINTS_INPUTS := $(VIEWS_INPUT)/final.odb $(VIEWS_INPUT)/final.spef flow/views.tcl flow/setup.tcl

define views_constraints
	$(call views_run,constraints_$(1)_$(2),$(VIEWS_SESSION) VIEWS_VIEW=constraints VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS_INPUT)/final.spef $(VIEWS_OPENROAD) flow/views.tcl)
	@grep -E "^(reference|constraints) " $(VIEWS_BUILD)/log/constraints_$(1)_$(2).log || exit 1
	@mv $(VIEWS_BUILD)/work/uoc_$(1)_$(2).sdc $(VIEWS_BUILD)/
endef

$(VIEWS_BUILD)/uoc_func_%.sdc: flow/constraints/uoc_func.sdc $(VIEWS_CONSTRAINTS_INPUTS) | $(VIEWS_BUILD)/log
	$(call views_constraints,func,$*)

$(VIEWS_BUILD)/uoc_shift_%.sdc: flow/constraints/uoc_shift.sdc $(VIEWS_CONSTRAINTS_INPUTS) | $(VIEWS_BUILD)/log
	$(call views_constraints,shift,$*)

$(VIEWS_BUILD)/uoc_bist_%.sdc: flow/constraints/uoc_bist.sdc $(VIEWS_CONSTRAINTS_INPUTS) | $(VIEWS_BUILD)/log
	$(call views_constraints,bist,$*)

# ABSTRACT
# The stock abstract and the reserved tracks come from the database. abstract.py checks the signal
# wiring of the DEF against the reserve, opens the tracks and checks the result against the netlist,
# and OpenROAD reads it back. The LEF takes its place only once all of these pass.
$(VIEWS_BUILD)/uoc.lef: $(VIEWS_INPUT)/final.odb $(VIEWS_INPUT)/final.def $(VIEWS_INPUT)/final.v flow/views.tcl flow/setup.tcl flow/abstract.py | $(VIEWS_BUILD)/log
	$(call views_run,abstract,$(VIEWS_SESSION) VIEWS_VIEW=abstract $(VIEWS_OPENROAD) flow/views.tcl)
	$(call views_run,abstract_wires,python3 flow/abstract.py wires $(VIEWS_INPUT)/final.def $(VIEWS_BUILD)/work/m7_tracks.json)
	$(call views_run,abstract_fix,python3 flow/abstract.py fix $(VIEWS_BUILD)/work/uoc_stock.lef $(VIEWS_BUILD)/work/m7_tracks.json $(VIEWS_BUILD)/work/uoc.lef)
	$(call views_run,abstract_check,python3 flow/abstract.py check $(VIEWS_BUILD)/work/uoc.lef $(VIEWS_BUILD)/work/m7_tracks.json --netlist $(VIEWS_INPUT)/final.v)
	$(call views_run,abstract_read,$(VIEWS_SESSION) VIEWS_VIEW=readback $(VIEWS_OPENROAD) flow/views.tcl)
	@grep -h -E "^(wires|abstract|readback):" $(addprefix $(VIEWS_BUILD)/log/abstract_,wires.log fix.log check.log read.log) || exit 1
	@mv $(VIEWS_BUILD)/work/uoc.lef $@

# TIMING MODELS
# One session a corner, from the routed database and its SPEF. The two models take their place
# together, once the corner check has passed.
$(VIEWS_BUILD)/work/uoc_%.lib: $(VIEWS_INPUT)/final.odb $(VIEWS_INPUT)/final.spef flow/views.tcl flow/setup.tcl flow/constraints/uoc_func.sdc | $(VIEWS_BUILD)/log $(FLOW_BUILD)/lib/unpacked
	$(call views_run,timing_$*,$(VIEWS_SESSION) VIEWS_VIEW=$* $(VIEWS_OPENROAD) flow/views.tcl)
	@grep -E "^(corner|clocks)" $(VIEWS_BUILD)/log/timing_$*.log || exit 1

$(VIEWS_BUILD)/uoc_SS.lib $(VIEWS_BUILD)/uoc_FF.lib &: $(VIEWS_BUILD)/work/uoc_SS.lib $(VIEWS_BUILD)/work/uoc_FF.lib flow/compare_corners.py
	$(call views_run,corners,python3 flow/compare_corners.py $(VIEWS_BUILD)/work/uoc_SS.lib $(VIEWS_BUILD)/work/uoc_FF.lib)
	@grep "^corners:" $(VIEWS_BUILD)/log/corners.log || exit 1
	@cp $(VIEWS_BUILD)/work/uoc_SS.lib $(VIEWS_BUILD)/work/uoc_FF.lib $(VIEWS_BUILD)/ || exit 1

# CHECKS
# Each case is a bad view that its check must fail, with the message given.
VIEWS_CASES := \
	check:m7_covered:reserved.not.free \
	check:m7_narrow:reserved.not.free \
	check:m7_open:free.not.reserved \
	check:m7_notch:partly.obstructed \
	check:m9_covered:under.a.M9.obstruction \
	wires:m7_signal:within.spacing.of.the.reserved.track \
	wires:m7_wide:within.spacing.of.the.reserved.track \
	corners:corners_equal:faster.at.the.fast.corner \
	corners:corners_close:faster.at.the.fast.corner

check-views-cases: | $(VIEWS_BUILD)/log
	@for entry in $(VIEWS_CASES); do \
		kind=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; expected=$${rest#*:}; \
		log=$(VIEWS_BUILD)/log/case_$$name.log; \
		case $$kind in \
			check) command="python3 flow/abstract.py check tests/cases/views_$$name.lef tests/cases/views_tracks.json" ;; \
			wires) command="python3 flow/abstract.py wires tests/cases/views_$$name.def tests/cases/views_tracks.json" ;; \
			corners) command="python3 flow/compare_corners.py tests/cases/views_$${name}_SS.lib tests/cases/views_$${name}_FF.lib" ;; \
		esac; \
		if $$command > $$log 2>&1; then \
			cat $$log; echo "case $$name: the check passed a bad view"; exit 1; \
		elif grep -q -E "FAIL.*$$expected" $$log; then \
			echo "case $$name: failed as required"; \
		else \
			cat $$log; echo "case $$name: failed without the expected message"; exit 1; \
		fi; \
	done

# TIMING CASES
# Each case makes one change to a written view SDC by its sed script, and check-views-timing, narrowed
# to that mode and corner, must fail it with the message given. They need the sign-off run's report, so
# they are not part of 'views'. On R6 the missing macro derate leaves every worst slack as it was, and
# only the comparison of the constraints as read finds it.
VIEWS_TIMING_CASES := \
	timing_budget:shift_SS:shift.SS.setup:.*MISS.over.1.ps \
	timing_derate:func_SS:func.SS:.the.constraints.as.read.differ

check-views-timing-cases: | $(VIEWS_BUILD)/log
	@for entry in $(VIEWS_TIMING_CASES); do
		name=$${entry%%:*}; rest=$${entry#*:}; pair=$${rest%%:*}; expected=$${rest#*:}
		folder=$(VIEWS_BUILD)/cases/$$name
		log=$(VIEWS_BUILD)/log/case_$$name.log
		rm -rf $$folder
		mkdir -p $$folder/views
		ln -s $(abspath $(VIEWS_BUILD))/uoc.v $(abspath $(VIEWS_BUILD))/uoc.spef $$folder/views/
		sed -f tests/cases/views_$$name.sed $(VIEWS_BUILD)/uoc_$$pair.sdc > $$folder/views/uoc_$$pair.sdc || exit 1
		changes=$$(diff $(VIEWS_BUILD)/uoc_$$pair.sdc $$folder/views/uoc_$$pair.sdc | grep -c "^[0-9]")
		if [ "$$changes" != 1 ]; then
			echo "case $$name: the edit made $$changes changes to uoc_$$pair.sdc, not one"; exit 1
		fi
		$(MAKE) --no-print-directory check-views-timing CHECKS_VIEWS=$$folder/views CHECKS_WORK=$$folder \
			CHECKS_VIEWS_ONLY="^$$pair" > $$log 2>&1
		status=$$?
		if [ $$status -eq 0 ]; then
			cat $$log; echo "case $$name: the check passed a bad view"; exit 1
		elif grep -q -E "$$expected" $$log && grep -q "^check-views-timing: FAIL" $$log; then
			grep -E "$$expected|^check-views-timing: " $$log
			echo "case $$name: failed as required"
		else
			cat $$log; echo "case $$name: failed without the expected message"; exit 1
		fi
	done

views-clean:
	rm -rf $(VIEWS_BUILD)
