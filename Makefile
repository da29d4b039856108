SHELL   := /bin/bash
BUILD   := build
RTL     := $(shell cat rtl/files.f)
SEED    ?= 1
SEEDS   ?= 1 2 3 4
PLACER  ?= static
REGIONS ?= constrained
RUN     ?= seed$(SEED)
ROUTER  ?= router1
PNR_OPTIONS ?=
export PNR_OPTIONS

export TMPDIR := /tmp

.PHONY: test lint model-test cases check-lpf check-report unit unit-front unit-back unit-lane \
        unit-control unit-clocking check-dividers sim sim-long synth check-tmr pack faults \
        unit-timing pnr pnr-only pnr-seeds coverage smoke lane-eye campaign campaign-ci regions-test \
        check-bench-order release clean

# CI
test:
	scripts/run_checks.sh synth,check-tmr,pack lint,model-test,check-lpf,check-report,sim \
	  unit-front,unit-back unit-control,unit-lane,unit-clocking,check-dividers faults campaign-ci \
	  regions-test,check-bench-order

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET --timing \
	  rtl/control/lint.vlt $(RTL) sim/ecp5/*.sv --top-module extender_top
	python3 scripts/check_bench_drives.py
	python3 scripts/check_bench_drives.py --selftest

# The planted benches of the drive check in Icarus and Verilator, about a minute on one core
check-bench-order:
	python3 scripts/check_bench_drives.py --simulate $(BUILD)/bench_order

model-test:
	cd model && python3 -m pytest -q

cases:
	PYTHONPATH=model python3 -m extender_model.cases --out tests/cases

regions-test:
	flow/regions_test/run.sh $(BUILD)/regions_test

check-lpf:
	python3 flow/pin_plan.py --check-lpf constraints/extender.lpf --check-doc doc/pin_plan.rst

# Synchronizer input windows of flow/report.py on small generated reports, one input moved out
# of its window in each
check-report:
	python3 tests/cases/crossing_report.py $(BUILD)/crossing_report

# UNIT TESTBENCHES
unit: unit-front unit-back unit-lane unit-control unit-clocking

unit-front:
	for unit in router seed proj xcheck equiv; do tb/core/front/run.sh $$unit || exit 1; done

unit-back:
	tb/core/back/lint.sh
	tb/core/back/run.sh all
	tb/core/back/run.sh selftest
	tb/core/back/run.sh equiv

# The lane units are timed out of context by make unit-timing, outside CI.
unit-lane:
	tb/lane/run.sh lint
	tb/lane/run.sh sim
	tb/lane/run.sh bad
	tb/lane/run.sh flags
	tb/lane/run.sh proof

unit-control:
	tb/control/run.sh

unit-clocking:
	mkdir -p $(BUILD)/clocking
	iverilog -g2012 -o $(BUILD)/clocking/clocking_tb.vvp -s clocking_tb \
	  sim/ecp5/ehxplll.sv sim/ecp5/dcca.sv sim/ecp5/dcsc.sv sim/ecp5/eclkbridgecs.sv \
	  sim/ecp5/eclksyncb.sv sim/ecp5/clkdivf.sv \
	  rtl/common/tmr_cell.sv rtl/common/tmr_vote.sv rtl/control/sync_chain.sv rtl/control/sync_tmr.sv \
	  rtl/top/clocking.sv rtl/top/reset_sync.sv sim/ecp5/tests/clocking_tb.sv
	vvp -n $(BUILD)/clocking/clocking_tb.vvp
	if vvp -n $(BUILD)/clocking/clocking_tb.vvp +late_right_divider > $(BUILD)/clocking/late_right_divider.log; \
	  then echo "late right divider not caught"; exit 1; fi
	grep "FAIL.*lane clocks in phase" $(BUILD)/clocking/late_right_divider.log

# Both lane dividers placed, routed and timed in the pins-only harness.
check-dividers:
	flow/check_dividers.sh $(BUILD)/dividers

# Each unit alone, out of context, at a third above its clock.
unit-timing:
	flow/unit_timing.sh $(BUILD)/unit_timing

# TOP-LEVEL SIMULATION
sim:
	tb/top/run.sh ci

sim-long:
	tb/top/run.sh release

# RELEASE CHECKS
coverage:
	scripts/coverage.sh

smoke: synth
	tb/top/run.sh netlist $(BUILD)/synth/extender_top.json

# FAULT CAMPAIGN
campaign-ci:
	python3 scripts/fault_campaign.py ci

campaign: synth
	status=0; \
	python3 scripts/fault_campaign.py full \
	  --elaborated $(BUILD)/synth/extender_top_elaborated.json || status=1; \
	python3 scripts/fault_campaign.py netlist --netlist $(BUILD)/synth/extender_top.json \
	  || status=1; \
	exit $$status

# SYNTHESIS AND PACKING
$(BUILD)/synth/inputs.txt: FORCE
	mkdir -p $(BUILD)/synth
	ls $(RTL) rtl/tables/*.hex flow/synth.sh > $@.$$$$ && mv $@.$$$$ $@

synth: $(BUILD)/synth/inputs.txt
	scripts/stage.sh synth $< -- flow/synth.sh extender_top $(BUILD)/synth/extender_top.json $(RTL)

check-tmr: synth
	python3 scripts/check_tmr.py $(BUILD)/synth/extender_top.json \
	  --elaborated $(BUILD)/synth/extender_top_elaborated.json

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/extender_top.json \
	  --lpf constraints/extender.lpf --pre-pack flow/divider_sites.py --pack-only \
	  --log $(BUILD)/synth/pack.log
	grep -q "Info: Packing" $(BUILD)/synth/pack.log

faults:
	python3 scripts/plant_faults.py run

# FULL-SIZE RUNS
pnr: synth
	$(MAKE) --no-print-directory pnr-only

# The seeds of pnr-seeds share one synthesis, so they start here. Each sub-make that
# checked the synthesis again rewrote its input list while the others read it.
pnr-only:
	status=0; \
	flow/pnr.sh $(BUILD)/synth/extender_top.json $(BUILD)/pnr/$(RUN) $(SEED) $(PLACER) $(REGIONS) $(ROUTER) \
	  || status=1; \
	python3 flow/placement_picture.py --units $(BUILD)/pnr/$(RUN)/routed.json $(BUILD)/pnr/$(RUN)/placement.png \
	  || status=1; \
	python3 flow/report.py $(BUILD)/pnr/$(RUN)/report.json $(BUILD)/pnr/$(RUN)/pnr.log \
	  --output $(BUILD)/pnr/$(RUN)/summary.txt || status=1; \
	python3 flow/placement_check.py $(BUILD)/pnr/$(RUN)/routed.json || status=1; \
	exit $$status

pnr-seeds: synth
	for seed in $(SEEDS); do $(MAKE) pnr-only SEED=$$seed > $(BUILD)/pnr-seed$$seed.out 2>&1 & done; wait
	met=""; \
	for seed in $(SEEDS); do \
	  tail -n 20 $(BUILD)/pnr/seed$$seed/summary.txt; \
	  python3 flow/report.py $(BUILD)/pnr/seed$$seed/report.json $(BUILD)/pnr/seed$$seed/pnr.log \
	    --output /dev/null && python3 flow/placement_check.py $(BUILD)/pnr/seed$$seed/routed.json > /dev/null \
	    && met="$$met $$seed"; \
	done; \
	echo "timing met on seeds:$$met"; \
	case " $$met " in *" $(SEED) "*) ;; *) exit 1;; esac; \
	[ $$(echo $$met | wc -w) -ge 2 ]

# Sampling margins of every receive lane in the top-level testbench, about 6 minutes
lane-eye:
	tb/lane/run.sh eye

# Every full-size run from a clean checkout. Synthesis runs once, the four place-and-route
# seeds start at once beside the CI checks, and the long runs follow the CI checks.
release:
	status=0; \
	$(MAKE) synth || exit 1; \
	$(MAKE) pnr-seeds > $(BUILD)/release-pnr-seeds.log 2>&1 & pnr=$$!; \
	$(MAKE) test || status=1; \
	scripts/run_checks.sh sim-long,lane-eye coverage smoke,campaign || status=1; \
	wait $$pnr || status=1; \
	tail -n 60 $(BUILD)/release-pnr-seeds.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:
