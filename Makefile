PYTHON ?= python3

# Clocks whose setup miss is a listed known issue in the README (none at present)
KNOWN_TIMING_MISS ?=
export PYTHONPATH := $(CURDIR)/model

include flow/flow.mk

JOBS ?= 14

.PHONY: ci lint model-test unit unit-lane unit-host unit-shell unit-loop unit-cal unit-pair unit-flash sim host-selfcheck spurs mc model faults fourstate coverage netlist-smoke \
        crossings crossings-netlist crossings-selftest io-timing rates release-run

# CI
ci:
	JOBS=$(JOBS) bash scripts/ci.sh

# LINT
LINT_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(shell find rtl/shell -name '*.sv')) \
            $(sort $(wildcard rtl/region/*.sv)) rtl/top/awg_top.sv

lint:
	mkdir -p build/lint
	verilator --lint-only -Wall --timing -Wno-ZERODLY --top-module awg_top -Irtl/common scripts/lint.vlt tb/prims/*.v $(LINT_RTL) \
	  > build/lint/lint.log 2>&1 || { cat build/lint/lint.log; exit 1; }


# MODEL
model-test:
	$(PYTHON) -m pytest -q model/tests

spurs:
	$(PYTHON) -m awg_model.spurs --out build/model/spurs.json

mc:
	$(PYTHON) -m awg_model.montecarlo --variant A --boards 1000 --seed 1 --out build/loop/mc_A.json
	$(PYTHON) -m awg_model.montecarlo --variant B --boards 1000 --seed 1 --out build/loop/mc_B.json

model:
	bash model/murphi/run.sh

# UNIT TESTBENCHES
unit: unit-lane unit-host unit-shell unit-loop unit-cal unit-pair unit-flash

unit-lane:
	$(PYTHON) tb/unit/lane/run_lane.py

unit-host:
	bash tb/unit/host/run.sh

unit-shell:
	bash tb/unit/shell/run.sh

unit-loop:
	bash tb/unit/loop/run.sh

unit-cal:
	bash tb/unit/cal/run.sh

unit-pair:
	$(PYTHON) tb/unit/pair/run_pair.py

unit-flash:
	bash tb/unit/flash/run.sh

# TOP-LEVEL TESTBENCH
sim:
	bash tb/top/both.sh

# Scenario files against their generators, and the echo judge on planted replies
host-selfcheck:
	$(PYTHON) tb/host/fb_cases.py --check
	$(PYTHON) tb/host/misc_cases.py --check
	$(PYTHON) tb/host/scenarios.py --check
	$(PYTHON) tb/host/unit_scenarios.py --check
	$(PYTHON) tb/host/misc_cases.py --judge

# RELEASE CHECKS
fourstate:
	bash tb/release/fourstate.sh

coverage:
	bash tb/release/coverage.sh

netlist-smoke:
	bash tb/release/netlist_smoke.sh

# CLOCK CROSSINGS AND I/O TIMING
# One routed run per call, for example make crossings RUN=build/pnr/A-1 or RUN=build/flow/ci_A.
RUN ?= $(PNR_DIR)/$(VARIANT)-$(SEED)

crossings:
	$(PYTHON) scripts/crossings.py $(RUN) --out build/cdc/$(notdir $(RUN))

# Structure only, on the packed netlist of variant A. The fault plant runs this one.
crossings-netlist: assemble-A
	$(NEXTPNR) $(DEVICE) --lpf $(LPF) --json $(FLOW_DIR)/top_A.json --pre-pack flow/split_constants.py \
	  --pack-only --write $(FLOW_DIR)/packed_A.json --log $(FLOW_DIR)/packed_A.log --quiet
	$(PYTHON) scripts/crossings.py --netlist $(FLOW_DIR)/packed_A.json --out build/cdc/packed_A

# The cases hold none of the design's held registers, so they take their own lists.
CROSSING_CASE = $(PYTHON) scripts/crossings.py tests/cases/crossings/$(1) --clocks tests/cases/crossings/clocks.csv \
  --pins tests/cases/crossings/pins.csv --held tests/cases/crossings/held_none.csv --out build/cdc/cases/$(1)

HELD_CASE = $(PYTHON) scripts/crossings.py tests/cases/crossings/$(1) --clocks tests/cases/crossings/clocks.csv \
  --pins tests/cases/crossings/pins.csv --held tests/cases/crossings/$(2) --out build/cdc/cases/$(1)_$(basename $(2))

# The reset rules read no delays, so their cases are netlists alone.
RESET_CASE = $(PYTHON) scripts/crossings.py --netlist tests/cases/crossings/$(1).json --clocks tests/cases/crossings/clocks.csv \
  --pins tests/cases/crossings/pins.csv --held tests/cases/crossings/held_none.csv --out build/cdc/cases/$(1)

crossings-selftest:
	rm -f build/cdc/cases/reset_*/crossings.txt build/cdc/cases/reset_*/crossings.json
	$(call RESET_CASE,reset_good)
	grep -E '"(kind|last|stages)":' build/cdc/cases/reset_good/crossings.json | sed 's/^ *//' \
	  | diff - tests/cases/crossings/reset_good.expected
	for case in reset_chain reset_short reset_enable reset_cascade reset_catch; do \
	  if $(call RESET_CASE,$$case); then echo "crossings-selftest: $$case passed"; exit 1; fi; \
	  grep '^FAIL' build/cdc/cases/$$case/crossings.txt | diff - tests/cases/crossings/$$case.expected \
	    || { echo "crossings-selftest: $$case does not fail as expected"; exit 1; }; \
	done
	$(call CROSSING_CASE,gray_good)
	for case in single_flop gray_skew sdf_unparsed; do \
	  if $(call CROSSING_CASE,$$case); then echo "crossings-selftest: $$case passed"; exit 1; fi; \
	done
	$(call HELD_CASE,held_good,held.csv)
	for case in held_unlisted:held.csv held_enable:held.csv held_good:held_extra.csv held_good:held_none.csv; do \
	  if $(call HELD_CASE,$${case%%:*},$${case##*:}); then echo "crossings-selftest: $$case passed"; exit 1; fi; \
	done

flow-selftest: crossings-selftest

# Both variants of one seed, budgets of doc/io_budgets.rst
io-timing:
	$(PYTHON) scripts/io_timing.py --self-test
	$(PYTHON) scripts/io_timing.py $(PNR_DIR)/A-$(SEED) $(PNR_DIR)/B-$(SEED) --json build/release/io_timing.json

# WHOLE RELEASE RUN, FROM A CLEAN CHECKOUT WITH AN EMPTY build/
release-run:
	bash scripts/release_run.sh

# FULL-LENGTH RATES, OUTSIDE CI
rates:
	bash tb/rates/run.sh

# PLANTED FAULTS
faults:
	$(PYTHON) scripts/faults/plant.py --jobs 3
