SHELL := /bin/bash
.ONESHELL:

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_BUILD := build/checks
CHECKS_CASES := tests/cases/checks
CHECKS_JOBS := 3
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECKS_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# INPUTS
# The routed database with its extracted parasitics and the final netlist. A stand-in, such as the
# placed database with placement estimates (CHECKS_SPEF empty) or the stitched netlist of the scan
# stage, is named on make's command line and never taken by default.
LAYOUT ?= build/flow
CHECKS_DATABASE ?= $(LAYOUT)/final.odb
CHECKS_SPEF ?= $(LAYOUT)/final.spef
CHECKS_NETLIST ?= $(LAYOUT)/final.v
# A case runs a check in a folder of its own.
CHECKS_WORK ?= $(CHECKS_BUILD)

CHECKS_DESIGN = python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
CHECKS_MACRO_MODELS := tb/uoc_fault_pkg.sv model/macros/fakeram_256x64.sv model/macros/fakeram7_64x256.sv
CHECKS_CELLS := $(foreach flavour,L R SL,$(CHECKS_BUILD)/cells/asap7_$(flavour).v)

.PHONY: check-sram-pins check-slvt check-scan-chains check-scan-shift check-reset-state check-march \
	check-depths check-depths-seeds check-handoff-sequence check-hold-margin checks check-cases-checks

# A check passes only when its tool exited 0 and the last verdict line in its log says PASS.
# $(1) check, $(2) log.
define checks_verdict
	verdict=$$(grep "^$(1): " $(2) | tail -n 1)
	if [ -z "$$verdict" ]; then
		tail -n 20 $(2)
		echo "$(1): FAIL cannot run, no verdict in $(2)"
		exit 1
	fi
	echo "$$verdict"
	[ "$$status" -eq 0 ] && [[ "$$verdict" == "$(1): PASS"* ]]
endef

# CELL MODELS
# The kit models only the RVT cells, so each flavour gets a copy under its own names. Flops and
# latches get a 10 ps clock-to-output delay, since with zero-delay clock buffers a flop would
# otherwise take the new value of its neighbour in Verilator.
$(CHECKS_BUILD)/cells/asap7_%.v: $(wildcard $(CHECKS_KIT_MODELS)/asap7sc7p5t_*.v) $(CHECKS_KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		-e 's/^\(\s*\)buf (\(QN\|Q\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' $^ > $@.new
	mv $@.new $@

# SRAM PINS
check-sram-pins:
	@mkdir -p $(CHECKS_WORK)
	log=$(CHECKS_WORK)/sram_pins.log
	CHECKS_DATABASE=$(CHECKS_DATABASE) CHECKS_SPEF=$(CHECKS_SPEF) CHECKS_REPORT=$(CHECKS_WORK)/sram_pins.rpt \
		$(CHECKS_OPENROAD) checks/sram_pins.tcl > $$log 2>&1
	status=$$?
	$(call checks_verdict,check-sram-pins,$$log)

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS_WORK)
	log=$(CHECKS_WORK)/slvt.log
	CHECKS_DATABASE=$(CHECKS_DATABASE) $(CHECKS_OPENROAD) checks/slvt.tcl > $$log 2>&1
	status=$$?
	$(call checks_verdict,check-slvt,$$log)

# SCAN CHAINS
check-scan-chains:
	@mkdir -p $(CHECKS_WORK)
	log=$(CHECKS_WORK)/scan_chains.log
	python3 checks/scan_chains.py $(CHECKS_NETLIST) --plusargs $(CHECKS_WORK)/scan_chains.plusargs > $$log 2>&1
	status=$$?
	grep -E "^(chain|note|scan chains)" $$log
	$(call checks_verdict,check-scan-chains,$$log)

# SCAN SHIFT
# The chain table (length and inversion of each chain) comes from the chain trace. A chain that the
# trace cannot follow has no entry, and the bench then fails.
check-scan-shift: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_WORK)/scan_shift
	log=$(CHECKS_WORK)/scan_shift/run.log
	start=$$(date +%s)
	rm -f $(CHECKS_WORK)/scan_shift/chains.plusargs $(CHECKS_WORK)/scan_shift/sim.vvp
	(
		python3 checks/scan_chains.py $(CHECKS_NETLIST) --plusargs $(CHECKS_WORK)/scan_shift/chains.plusargs
		iverilog -g2012 -s uoc_scan_shift_tb -o $(CHECKS_WORK)/scan_shift/sim.vvp checks/uoc_scan_shift_tb.sv \
			$(CHECKS_MACRO_MODELS) $(CHECKS_NETLIST) $(CHECKS_CELLS) 2>&1 | grep -v "sorry: ifnone"
		[ "$${PIPESTATUS[0]}" -eq 0 ] || exit 1
		vvp -n $(CHECKS_WORK)/scan_shift/sim.vvp $$(cat $(CHECKS_WORK)/scan_shift/chains.plusargs 2>/dev/null)
	) > $$log 2>&1
	seconds=$$(( $$(date +%s) - start ))
	grep "^SCAN SHIFT chain" $$log
	result=$$(grep -E "^SCAN SHIFT (PASS|FAIL)" $$log | tail -n 1)
	[ -n "$$result" ] && echo "check-scan-shift: $${result#SCAN SHIFT } ($(CHECKS_NETLIST), $$seconds s)" >> $$log
	[[ "$$result" == "SCAN SHIFT PASS"* ]]
	status=$$?
	$(call checks_verdict,check-scan-shift,$$log)

# RESET STATE
check-reset-state: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_WORK)/reset_state
	log=$(CHECKS_WORK)/reset_state/run.log
	start=$$(date +%s)
	rm -f $(CHECKS_WORK)/reset_state/sim.vvp
	(
		iverilog -g2012 -s uoc_reset_state_tb -o $(CHECKS_WORK)/reset_state/sim.vvp checks/uoc_reset_state_tb.sv \
			$(CHECKS_MACRO_MODELS) $(CHECKS_NETLIST) $(CHECKS_CELLS) 2>&1 | grep -v "sorry: ifnone"
		[ "$${PIPESTATUS[0]}" -eq 0 ] || exit 1
		vvp -n $(CHECKS_WORK)/reset_state/sim.vvp
	) > $$log 2>&1
	seconds=$$(( $$(date +%s) - start ))
	grep -E "^RESET STATE (unknown|[0-9])" $$log
	result=$$(grep -E "^RESET STATE (PASS|FAIL)" $$log | tail -n 1)
	[ -n "$$result" ] && echo "check-reset-state: $${result#RESET STATE } ($(CHECKS_NETLIST), $$seconds s)" >> $$log
	[[ "$$result" == "RESET STATE PASS"* ]]
	status=$$?
	$(call checks_verdict,check-reset-state,$$log)

# MARCH C- ON THE NETLIST
# The bench's main process becomes one function of about 340,000 lines, so the build splits the
# generated functions and compiles at -O1. It takes about 20 minutes and the run about 10.
CHECKS_BIST_LIMIT := 8000

# The bench of design.json with the ring monitor bound into it, built around the design files $(1) in the
# folder $(2). The monitor lists every ring packet in the run's log for the hand-off sequence check.
define checks_bench_build
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
		--output-split-cfuncs 5000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
		-j $(CHECKS_JOBS) --top-module $$($(CHECKS_DESIGN) 'design["bench"]["top"]') --Mdir $(2)/obj -o march \
		$$($(CHECKS_DESIGN) '" ".join(design["bench"]["files"])') $(filter-out tb/uoc_fault_pkg.sv,$(CHECKS_MACRO_MODELS)) \
		checks/uoc_ring_monitor.sv $(1) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; echo "build failed"; exit 1; }
endef

check-march: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_WORK)/march
	log=$(CHECKS_WORK)/march/run.log
	period=$$($(CHECKS_DESIGN) 'design["clocks"][0]["period_ns"]')
	start=$$(date +%s)
	rm -f $(CHECKS_WORK)/march/obj/march
	(
		$(call checks_bench_build,$(CHECKS_NETLIST) $(CHECKS_CELLS),$(CHECKS_WORK)/march)
		echo "built in $$(( $$(date +%s) - start )) s"
		prlimit --stack=1000000000 $(CHECKS_WORK)/march/obj/march +test=bist +period_ns=$$period
	) > $$log 2>&1
	status=$$?
	seconds=$$(( $$(date +%s) - start ))
	cycles=$$(grep -E "^FIGURE bist_cycles [0-9]+$$" $$log | tail -n 1 | cut -d' ' -f3)
	last=$$(grep -v -E "^- |^\s*$$" $$log | tail -n 1)
	failure=$$(grep -m 1 -E "BENCH FAIL|%Error|Assertion failed" $$log)
	where="$(CHECKS_NETLIST), $$seconds s"
	if grep -q "^build failed" $$log; then
		echo "check-march: FAIL cannot run, the build failed, see $(CHECKS_WORK)/march/build.log ($$where)" >> $$log
	elif [ $$status -ne 0 ] || [ -n "$$failure" ] || [ "$$last" != "BENCH PASS" ]; then
		echo "check-march: FAIL $${failure:-the run did not end on BENCH PASS} ($$where)" >> $$log
	elif [ -z "$$cycles" ]; then
		echo "check-march: FAIL cannot run, no FIGURE bist_cycles ($$where)" >> $$log
	elif [ $$cycles -gt $(CHECKS_BIST_LIMIT) ]; then
		echo "check-march: FAIL $$cycles cycles over $(CHECKS_BIST_LIMIT) ($$where)" >> $$log
	else
		echo "check-march: PASS BENCH PASS, $$cycles cycles of at most $(CHECKS_BIST_LIMIT) ($$where)" >> $$log
	fi
	grep -E "^built in" $$log
	status=0
	$(call checks_verdict,check-march,$$log)

# QUEUE DEPTHS
# The plan asks for six ops a cycle at every QUEUE_DEPTH from 8 to 16, and the sign-off bench runs the
# default alone, since it never overrides parameters. Each depth gets a copy of the RTL with the default
# of uoc changed, and the bench is built around the copy with the sign-off command's Verilator options.
# The bench's main process is one function of about 35 MB of C++, which takes six minutes at -O1, so
# everything is compiled at -O0. A run then takes under a second.
CHECKS_DEPTHS_BUILD ?= $(CHECKS_BUILD)/depths
CHECKS_DEPTHS := 8 9 12 16
CHECKS_DEPTHS_SEEDED := 8 16
CHECKS_DEPTHS_SEEDS := $(shell seq 1 30)
CHECKS_DEPTHS_RATE := 6.00
CHECKS_DEPTHS_TOP := rtl/uoc.sv
CHECKS_DEPTHS_JOBS := 6
CHECKS_DEPTHS_THREADS := 1
CHECKS_DEPTHS_SECONDS := 60
CHECKS_DEPTHS_PARAMETER := ^\(\s*parameter\b[^=]*\bQUEUE_DEPTH\s*=\s*\)[0-9]\+

$(CHECKS_DEPTHS_BUILD)/depth_%/obj/bench: design.json $(CHECKS_MACRO_MODELS) \
		$(wildcard rtl/*.sv tb/*.sv model/*.sv)
	@folder=$(CHECKS_DEPTHS_BUILD)/depth_$*
	rm -rf $$folder/rtl $@
	mkdir -p $$folder/rtl
	touch $$folder/copied
	files=$$($(CHECKS_DESIGN) '" ".join(design["files"])')
	bench=$$($(CHECKS_DESIGN) '" ".join(design["bench"]["files"])')
	top=$$($(CHECKS_DESIGN) 'design["bench"]["top"]')
	timescale=$$($(CHECKS_DESIGN) 'design["bench"]["timescale"]')
	options=$$($(CHECKS_DESIGN) '" ".join(["-I" + path for path in design["inc"] + design["bench"]["inc"]] \
		+ ["-D" + name for name in design.get("defines", []) + design["bench"].get("defines", [])])')
	cp --parents $$files $$folder/ || exit 1
	sed -i 's/$(CHECKS_DEPTHS_PARAMETER)/\1$*/' $$folder/$(CHECKS_DEPTHS_TOP)
	if [ "$$(grep -c -E '^\s*parameter\b[^=]*\bQUEUE_DEPTH\s*=\s*$*\b' $$folder/$(CHECKS_DEPTHS_TOP))" != 1 ]; then
		echo "depth $*: no default of QUEUE_DEPTH set in $$folder/$(CHECKS_DEPTHS_TOP)"
		exit 1
	fi
	MAKEFLAGS= verilator --binary --timing --timescale $$timescale -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $$options \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
		-j $(CHECKS_DEPTHS_THREADS) --top-module $$top --Mdir $$folder/obj -o bench \
		$$bench $(filter-out tb/uoc_fault_pkg.sv,$(CHECKS_MACRO_MODELS)) \
		$$(for file in $$files; do echo $$folder/$$file; done) \
		> $$folder/build.log 2>&1 || { tail -n 20 $$folder/build.log; echo "depth $*: the build failed"; exit 1; }
	# The bench takes the time of the copy, so that an RTL file changed during the build makes it out of date.
	touch -r $$folder/copied $@
	echo "depth $*: built in $$folder"

# Every bench needed is built first, in parallel. A depth whose bench did not build fails as not run.
# $(1) depths.
define checks_depths_build
	$(MAKE) --no-print-directory -k -f $(CHECKS_MAKEFILE) -j $(CHECKS_DEPTHS_JOBS) \
		$(foreach depth,$(1),$(CHECKS_DEPTHS_BUILD)/depth_$(depth)/obj/bench) > $(CHECKS_DEPTHS_BUILD)/build.log 2>&1
	grep -E "^depth [0-9]+: " $(CHECKS_DEPTHS_BUILD)/build.log
	echo "built in $$(( $$(date +%s) - start )) s"
endef

# One run of the bench of a depth, from the project's root as the sign-off command runs it, with its exit
# status beside its log. A run passes only when the bench exited 0 and its last line is BENCH PASS with no
# BENCH FAIL or error before it. A time-out, a crash or a missing log fails.
define checks_depths_runs
	period=$$($(CHECKS_DESIGN) 'design["clocks"][0]["period_ns"]')
	bench_run() {
		local folder=$(CHECKS_DEPTHS_BUILD)/depth_$$1
		local log=$(CHECKS_DEPTHS_BUILD)/depth_$$1/$$2.log
		shift 2
		rm -f $$log $$log.status
		timeout $(CHECKS_DEPTHS_SECONDS) prlimit --stack=1000000000 $$folder/obj/bench +verilator+seed+1 "$$@" \
			+period_ns=$$period > $$log 2>&1
		echo $$? > $$log.status
	}
	bench_verdict() {
		local log=$(CHECKS_DEPTHS_BUILD)/depth_$$1/$$2.log
		local status failure last
		status=$$(cat $$log.status 2>/dev/null)
		failure=$$(grep -m 1 -E "BENCH FAIL|%Error|Assertion failed" $$log 2>/dev/null)
		last=$$(grep -v -E "^- |^\s*$$" $$log 2>/dev/null | tail -n 1)
		if [ ! -x $(CHECKS_DEPTHS_BUILD)/depth_$$1/obj/bench ]; then
			echo "FAIL cannot run, no bench built, see $(CHECKS_DEPTHS_BUILD)/build.log"
		elif [ ! -s $$log ]; then
			echo "FAIL no log"
		elif [ -n "$$failure" ]; then
			echo "FAIL $$failure"
		elif [ "$$status" = 124 ]; then
			echo "FAIL no verdict after $(CHECKS_DEPTHS_SECONDS) s"
		elif [ "$$status" != 0 ]; then
			echo "FAIL exit status $${status:-unknown}"
		elif [ "$$last" != "BENCH PASS" ]; then
			echo "FAIL the run did not end on BENCH PASS"
		else
			echo "PASS"
		fi
	}
	export period
	export -f bench_run
endef

# A figure is the last FIGURE line of its name in the log, and a missing one fails the depth.
# $(1) depth, $(2) figure.
checks_depths_figure = grep -E "^FIGURE $(2) [0-9]+(\.[0-9]+)?$$" \
	$(CHECKS_DEPTHS_BUILD)/depth_$(1)/workload.log 2>/dev/null | tail -n 1 | cut -d' ' -f3

check-depths:
	@mkdir -p $(CHECKS_DEPTHS_BUILD)
	log=$(CHECKS_DEPTHS_BUILD)/depths.log
	start=$$(date +%s)
	$(checks_depths_runs)
	(
		$(call checks_depths_build,$(CHECKS_DEPTHS))
		missed=""
		for depth in $(CHECKS_DEPTHS); do
			bench_run $$depth workload +test=workload
			bench_run $$depth redirects +test=redirects
			rate=$$($(call checks_depths_figure,$$depth,hit_ops_per_cycle))
			latency=$$($(call checks_depths_figure,$$depth,hit_latency_cycles))
			workload=$$(bench_verdict $$depth workload)
			redirects=$$(bench_verdict $$depth redirects)
			miss=""
			if [ -z "$$rate" ] || [ -z "$$latency" ]; then
				miss="figure not printed"
			elif awk -v rate=$$rate 'BEGIN { exit !(rate < $(CHECKS_DEPTHS_RATE)) }'; then
				miss="under $(CHECKS_DEPTHS_RATE)"
			fi
			[[ "$$workload" == PASS && "$$redirects" == PASS ]] || miss="$${miss:+$$miss, }run failed"
			echo "depth $$depth: hit_ops_per_cycle $${rate:-none}, hit_latency_cycles $${latency:-none}," \
				"workload $${workload%% *}, redirects $${redirects%% *}$${miss:+, MISS $$miss}"
			[[ "$$workload" == PASS ]] || echo "  workload: $${workload#FAIL }"
			[[ "$$redirects" == PASS ]] || echo "  redirects: $${redirects#FAIL }"
			[ -z "$$miss" ] || missed="$$missed $$depth"
		done
		where="$(CHECKS_DEPTHS_BUILD), $$(( $$(date +%s) - start )) s"
		if [ -n "$$missed" ]; then
			echo "check-depths: FAIL $$(wc -w <<< "$$missed") of $(words $(CHECKS_DEPTHS)) depths missed:$$missed ($$where)"
		else
			echo "check-depths: PASS $(words $(CHECKS_DEPTHS)) of $(words $(CHECKS_DEPTHS)) depths at" \
				"$(CHECKS_DEPTHS_RATE) ops a cycle or more, every run BENCH PASS ($$where)"
		fi
	) > $$log 2>&1
	status=0
	grep -E "^(depth|  |built in)" $$log
	$(call checks_verdict,check-depths,$$log)

check-depths-seeds:
	@mkdir -p $(CHECKS_DEPTHS_BUILD)
	log=$(CHECKS_DEPTHS_BUILD)/depths_seeds.log
	start=$$(date +%s)
	$(checks_depths_runs)
	(
		$(call checks_depths_build,$(CHECKS_DEPTHS_SEEDED))
		for depth in $(CHECKS_DEPTHS_SEEDED); do
			for seed in $(CHECKS_DEPTHS_SEEDS); do
				echo "$$depth redirects.seed$$seed +test=redirects +seed=$$seed"
			done
		done | xargs -P $(CHECKS_DEPTHS_JOBS) -L 1 bash -c 'bench_run "$$@"' bench_run
		missed=0
		for depth in $(CHECKS_DEPTHS_SEEDED); do
			failed=""
			for seed in $(CHECKS_DEPTHS_SEEDS); do
				verdict=$$(bench_verdict $$depth redirects.seed$$seed)
				if [[ "$$verdict" != PASS ]]; then
					failed="$$failed $$seed"
					echo "  depth $$depth seed $$seed: $${verdict#FAIL }"
				fi
			done
			count=$$(wc -w <<< "$$failed")
			echo "depth $$depth: $$count of $(words $(CHECKS_DEPTHS_SEEDS)) seeds of redirects failed$${failed:+:$$failed}"
			missed=$$((missed + count))
		done
		where="$(CHECKS_DEPTHS_BUILD), $$(( $$(date +%s) - start )) s"
		runs=$$(( $(words $(CHECKS_DEPTHS_SEEDED)) * $(words $(CHECKS_DEPTHS_SEEDS)) ))
		if [ $$missed -gt 0 ]; then
			echo "check-depths-seeds: FAIL $$missed of $$runs runs failed ($$where)"
		else
			echo "check-depths-seeds: PASS $$runs of $$runs runs BENCH PASS ($$where)"
		fi
	) > $$log 2>&1
	status=0
	grep -E "^(depth|  |built in)" $$log
	$(call checks_verdict,check-depths-seeds,$$log)

# HAND-OFF SEQUENCE
# The packet list of the BIST sequence in the hand-off note must be what the bench sends in its +test=bist
# run and what the block answers. By default the bench is built on the RTL and run here. CHECKS_HANDOFF_LOG
# names the log of a check-march run instead, so the netlist's run is judged without a second simulation.
CHECKS_HANDOFF_DOCUMENT ?= doc/handoff.rst
CHECKS_HANDOFF_LOG ?=
CHECKS_HANDOFF_BUILD ?= $(CHECKS_BUILD)/handoff
CHECKS_HANDOFF_SECONDS := 300

$(CHECKS_HANDOFF_BUILD)/obj/march: design.json $(CHECKS_MACRO_MODELS) checks/uoc_ring_monitor.sv \
		$(wildcard rtl/*.sv tb/*.sv model/*.sv)
	@mkdir -p $(CHECKS_HANDOFF_BUILD)
	rm -f $@
	$(call checks_bench_build,$$($(CHECKS_DESIGN) '" ".join(design["files"])'),$(CHECKS_HANDOFF_BUILD))

check-handoff-sequence:
	@mkdir -p $(CHECKS_WORK)/handoff
	log=$(CHECKS_WORK)/handoff/check.log
	period=$$($(CHECKS_DESIGN) 'design["clocks"][0]["period_ns"]')
	start=$$(date +%s)
	(
		if [ -n "$(CHECKS_HANDOFF_LOG)" ]; then
			run=$(CHECKS_HANDOFF_LOG)
			source="the check-march log"
		else
			run=$(CHECKS_WORK)/handoff/run.log
			source="the RTL bench"
			rm -f $$run
			$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(CHECKS_HANDOFF_BUILD)/obj/march || {
				echo "check-handoff-sequence: FAIL cannot run, the RTL bench did not build in $(CHECKS_HANDOFF_BUILD)"
				exit 1
			}
			echo "built in $$(( $$(date +%s) - start )) s"
			timeout $(CHECKS_HANDOFF_SECONDS) prlimit --stack=1000000000 $(CHECKS_HANDOFF_BUILD)/obj/march \
				+test=bist +period_ns=$$period > $$run 2>&1
			bench=$$?
		fi
		python3 checks/handoff_sequence.py $(CHECKS_HANDOFF_DOCUMENT) $$run --source "$$source" $${bench:+--exit $$bench}
	) > $$log 2>&1
	status=$$?
	grep -E "^(built in|run [0-9]+:)" $$log
	$(call checks_verdict,check-handoff-sequence,$$log)

# VIEW TIMING
# Each mode and corner of the hand-off views is timed in an OpenSTA session of its own, from the view
# netlist, SPEF and SDC with the kit's Liberty as sign-off reads it. Its worst setup and hold must lie
# within 1 ps of those in the sign-off run's report, so the check runs after 'signoff run'.
# CHECKS_VIEWS_ONLY picks modes and corners by MODE_CORNER while working on the views.
CHECKS_VIEWS ?= build/views
CHECKS_SIGNOFF_REPORT ?= build/signoff/uoc/report.json
CHECKS_VIEWS_ONLY ?= .
CHECKS_VIEWS_JOBS := 3
CHECKS_VIEWS_MACROS := fakeram_256x64 fakeram7_64x256

.PHONY: check-views-timing
check-views-timing:
	@mkdir -p $(CHECKS_WORK)/views_timing
	log=$(CHECKS_WORK)/views_timing/check.log
	python3 checks/views_timing.py $(CHECKS_SIGNOFF_REPORT) $(CHECKS_VIEWS) $(CHECKS_WORK)/views_timing \
		--macros $(CHECKS_VIEWS_MACROS) --only '$(CHECKS_VIEWS_ONLY)' --jobs $(CHECKS_VIEWS_JOBS) > $$log 2>&1
	status=$$?
	grep -v "^check-views-timing: " $$log
	$(call checks_verdict,check-views-timing,$$log)

# HOLD MARGIN
# Every path inside the block needs 6 ps of hold at FF in every mode, the margin that flat timing at
# the top takes from a block. The script lists each endpoint under it, and the check fails on any.
check-hold-margin:
	@mkdir -p $(CHECKS_WORK)
	missed=0
	for mode in func shift bist; do
		log=$(CHECKS_WORK)/hold_margin_$$mode.log
		list=$(CHECKS_WORK)/hold_margin_$$mode.txt
		rm -f $$list
		ECO_DATABASE=$(CHECKS_DATABASE) ECO_SPEF=$(CHECKS_SPEF) ECO_MODE=$$mode ECO_LIST=$$list \
			$(CHECKS_OPENROAD) flow/eco_hold.tcl > $$log 2>&1 || { tail -n 20 $$log; echo "check-hold-margin: FAIL cannot run, see $$log"; exit 1; }
		grep "^eco hold $$mode:" $$log || { echo "check-hold-margin: FAIL no report line in $$log"; exit 1; }
		[ -f $$list ] || { echo "check-hold-margin: FAIL no endpoint list from $$log"; exit 1; }
		missed=$$((missed + $$(wc -l < $$list)))
	done
	if [ $$missed -eq 0 ]; then
		echo "check-hold-margin: PASS no endpoint under 6 ps at FF in any mode ($(CHECKS_DATABASE))"
	else
		echo "check-hold-margin: FAIL $$missed endpoints under 6 ps at FF ($(CHECKS_DATABASE))"
		exit 1
	fi

# ALL CHECKS
# Every check runs, and the target fails if any of them did. The hand-off sequence is judged on the log
# of check-march, so on the netlist under check.
CHECKS_ALL := check-sram-pins check-slvt check-scan-chains check-scan-shift check-reset-state check-march \
	check-depths check-handoff-sequence check-views-timing check-hold-margin

checks:
	@failed=0
	for check in $(CHECKS_ALL); do
		$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check CHECKS_HANDOFF_LOG=$(CHECKS_WORK)/march/run.log \
			|| failed=$$((failed + 1))
	done
	echo "checks: $$failed of $(words $(CHECKS_ALL)) missed"
	[ $$failed -eq 0 ]

# BAD INPUTS
# Each row of the case table runs one check in a folder of its own, on a bad input that must fail
# with the text given, or on a clean small input that must pass, so that a case fails for its fault
# alone. The bad netlists are made here from the small generator and from the netlist under check.
CHECKS_SMALL := $(CHECKS_BUILD)/cases/scan_small
# CHECKS_ONLY picks cases by name while working on one check.
CHECKS_ONLY ?= .

check-cases-checks: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_SMALL)
	for fault in none fork no_lockup first_stage_last long crossed se_tied; do
		python3 $(CHECKS_CASES)/scan_netlist.py $$fault $(CHECKS_SMALL)/$$fault.v || exit 1
	done
	python3 $(CHECKS_CASES)/netlist_edit.py $(CHECKS_NETLIST) $(CHECKS_BUILD)/cases/held_fetch_ready.v \
		--hold fetch_ready || exit 1
	python3 $(CHECKS_CASES)/netlist_edit.py $(CHECKS_NETLIST) $(CHECKS_BUILD)/cases/stuck_write_data.v \
		--tie u_line_cache.u_slot_ram_03.u_macro 'wd_in[7]' 0 || exit 1
	count=0
	while IFS=$$'\t' read -r name check setting result expected; do
		[[ -z "$$name" || "$$name" == \#* ]] && continue
		[[ "$$name" =~ $(CHECKS_ONLY) ]] || continue
		log=$(CHECKS_BUILD)/cases/$$name.log
		start=$$(date +%s)
		$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check CHECKS_WORK=$(CHECKS_BUILD)/cases/$$name "$$setting" \
			< /dev/null > $$log 2>&1
		status=$$?
		seconds=$$(( $$(date +%s) - start ))
		verdict=$$(grep "^$$check: " $$log | tail -n 1)
		if ! grep -q -E -- "$$expected" $$log; then
			tail -n 20 $$log
			echo "case $$name: $$check did not print the expected text ($$seconds s)"
			exit 1
		elif [ "$$result" = fail ] && [ $$status -eq 0 ]; then
			echo "case $$name: $$check passed a bad input ($$seconds s)"
			exit 1
		elif [ "$$result" = pass ] && [ $$status -ne 0 ]; then
			echo "case $$name: $$check failed on a clean input ($$seconds s)"
			exit 1
		fi
		echo "$$verdict"
		echo "case $$name: $$result as required ($$seconds s)"
		count=$$((count + 1))
	done < $(CHECKS_CASES)/cases.tsv
	[ $$count -gt 0 ] || { echo "check-cases-checks: FAIL no case read"; exit 1; }
	echo "check-cases-checks: PASS $$count of $$count cases as required"
