# Build, test and full-size runs of the nuller.
PYTHON ?= python3
SEEDS ?= 1 2 3 4
# primary clock skew for the hold check, ns; left empty, hold is reported but not judged
HOLD_SKEW_NS ?=
SHELL := /bin/bash
RTL := $(shell grep -v '^\#' syn/files.txt)

.PHONY: test gen-check lint model-test unit sim icarus synth pack crossings faults pnr perf long coverage netlist release release-checks

# CI: everything that runs in about twenty minutes
test: gen-check lint model-test unit sim icarus synth pack crossings faults

gen-check:
	$(PYTHON) scripts/check_generated.py
	$(PYTHON) scripts/check_constraints.py
	$(PYTHON) scripts/check_crossings.py --table-only
	$(PYTHON) scripts/check_crossings.py --table-only --table tests/cases/crossing_gray_skew.toml \
	  | grep -q "Gray bus skew bound"

lint:
	verilator --lint-only -Wall -Irtl/gen syn/ecp5_cells.sv $(RTL) --top-module nuller_top

model-test:
	cd model && $(PYTHON) -m pytest -q -m "not slow" tests

unit:
	$(PYTHON) tb/unit/run.py all

sim:
	$(PYTHON) tb/top/run_top.py --jobs 4

icarus:
	bash tb/top/run_icarus.sh

synth:
	$(PYTHON) scripts/stage.py synth-flat --inputs $(RTL) rtl/gen/prototype.svh syn/ecp5_cells.sv syn/synth.sh -- syn/synth.sh flat
	$(PYTHON) scripts/check_synth.py build/synth/flat/nuller.json

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/flat/nuller.json \
	    --lpf syn/nuller.lpf --pack-only --log build/synth/pack.log -q

crossings: synth
	$(PYTHON) scripts/check_crossings.py --netlist build/synth/flat/nuller.json

faults:
	$(PYTHON) scripts/faults.py run

# full-size runs, outside CI
pnr: synth
	for seed in $(SEEDS); do \
	    $(PYTHON) scripts/stage.py pnr-$$seed --inputs build/synth/flat/nuller.json syn/nuller.lpf syn/floorplan.py syn/pnr.sh -- syn/pnr.sh $$seed & \
	done; wait
	for seed in $(SEEDS); do \
	    $(PYTHON) scripts/pnr_endpoints.py --sdf build/pnr/seed$$seed/routed.sdf --netlist build/pnr/seed$$seed/routed.json \
	        --report build/pnr/seed$$seed/report.json --paths --markdown build/pnr/seed$$seed/endpoints.md > /dev/null || exit 1; \
	done
	status=0; \
	for seed in $(SEEDS); do \
	    $(PYTHON) scripts/check_crossings.py --netlist build/synth/flat/nuller.json --seed-dir build/pnr/seed$$seed \
	        --rst build/pnr/seed$$seed/crossings.rst > build/pnr/seed$$seed/crossings.txt || status=1; \
	    tail -1 build/pnr/seed$$seed/crossings.txt; \
	done; \
	$(PYTHON) scripts/check_hold.py $(SEEDS) $(if $(HOLD_SKEW_NS),--allowance=$(HOLD_SKEW_NS)) | tee build/pnr/hold.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(PYTHON) scripts/check_pnr.py $(SEEDS) || status=1; \
	for seed in $(SEEDS); do \
	    $(PYTHON) scripts/io_delays.py --sdf build/pnr/seed$$seed/routed.sdf --netlist build/pnr/seed$$seed/routed.json \
	        > build/pnr/seed$$seed/io_delays.txt || status=1; \
	    $(PYTHON) scripts/floorplan_use.py build/pnr/seed$$seed/routed.json > build/pnr/seed$$seed/floorplan_use.txt || status=1; \
	    $(PYTHON) scripts/congestion.py build/pnr/seed$$seed/routed.json > build/pnr/seed$$seed/congestion.txt || status=1; \
	    $(PYTHON) scripts/placement_png.py build/pnr/seed$$seed/routed.json build/pnr/seed$$seed/placement.png || status=1; \
	done; \
	exit $$status

perf:
	$(PYTHON) model/perf.py --out runs/perf-full.md

# full-length runs at the stated rates, then the same logs with each planted wrong expectation
long:
	$(PYTHON) tb/top/run_long.py --figures build/long-figures.json
	$(PYTHON) tb/top/run_long.py --reuse --plant all

# line coverage of rtl/ by the top-level and unit testbenches
coverage:
	$(PYTHON) scripts/coverage.py --jobs 3

# Every check of a release, with -k so that one failing target does not hide
# the others. Synthesis runs first, then the routed runs and the other checks
# in two makes side by side, so the routed runs never wait for a job slot.
# Without a netlist the routed runs are skipped and counted as failed.
release:
	status=0; \
	$(MAKE) synth || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) -k pnr & routed=$$!; fi; \
	$(MAKE) -k release-checks || status=1; \
	if [ -n "$${routed:-}" ]; then wait $$routed || status=1; fi; \
	exit $$status

# smoke test on the synthesized netlist at the pins, outside CI (about 11 minutes)
netlist: synth
	$(PYTHON) tb/netlist/run_netlist.py smoke

release-checks: test perf long coverage netlist
