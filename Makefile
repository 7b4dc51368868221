# Tineola build and test flow

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
MAKEFLAGS += --no-builtin-rules

PYTHON ?= python3
BUILD := build
TOP := tineola_top
FILE_LIST := flow/rtl_files.f
RTL := $(shell sed -e 's/\#.*//' $(FILE_LIST))
LPF := constraints/tineola.lpf
STAGE = $(PYTHON) scripts/stage.py

# Create the build folder, or the folder that a hand-made link points to
$(BUILD)/.exists:
	@if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; fi
	@mkdir -p $(BUILD)
	@touch $@

.PHONY: all ci release sim-training lint audit audit-constraints audit-tests model-test sim sim-one synth synth-units \
	fold-equivalence fold-equivalence-planted isolation pack floorplan pnr pnr-run pnr-seeds pnr-grades pnr-summaries bit model mutants mutants-release mutants-draw clean \
	regmap regmap-check driver-check driver-test driver-host-test

all: ci

# Lint
lint: $(BUILD)/.exists
	$(PYTHON) scripts/check_file_list.py $(FILE_LIST) rtl
	$(PYTHON) scripts/primitives.py $(FILE_LIST) $(BUILD)/lint/primitives.v
	$(STAGE) lint --input $(RTL) $(FILE_LIST) flow/lint.vlt $(BUILD)/lint/primitives.v --tool verilator \
	  --command "verilator --lint-only -Wall -Wno-PROCASSINIT --top-module $(TOP) \
	    flow/lint.vlt -v $(BUILD)/lint/primitives.v -f $(FILE_LIST)"

# Constraint audit
AUDIT_SCRIPT := scripts/audit_constraints.py

audit: audit-constraints audit-tests

audit-constraints: $(BUILD)/.exists
	$(PYTHON) $(AUDIT_SCRIPT) $(LPF)

audit-tests: $(BUILD)/.exists
	$(PYTHON) -m pytest -q scripts/tests/test_audit_constraints.py

# Register map outputs, written from regmap/registers.toml
REGMAP_DIR := $(BUILD)/regmap
REGMAP_WARNINGS := -Wall -Wextra -Werror -pedantic

regmap:
	$(PYTHON) scripts/regmap.py

# Compare the committed outputs, look for register literals outside them, then
# build and run the header check as C99 and C++
regmap-check: $(BUILD)/.exists
	$(PYTHON) scripts/regmap.py --check
	$(PYTHON) scripts/regmap_literals.py
	mkdir -p $(REGMAP_DIR)
	gcc -std=c99 $(REGMAP_WARNINGS) -Isw -o $(REGMAP_DIR)/regs_test_c sw/tests/regs_test.c
	g++ -std=c++11 $(REGMAP_WARNINGS) -Isw -x c++ -o $(REGMAP_DIR)/regs_test_cpp sw/tests/regs_test.c
	$(REGMAP_DIR)/regs_test_c
	$(REGMAP_DIR)/regs_test_cpp

# Host driver as C99 and as C++, the shared library that the host tests
# load, and a scan of the object for state outside the caller's context
DRIVER_DIR := $(BUILD)/driver
DRIVER_WARNINGS := -Wall -Wextra -Werror -Isw
DRIVER_HEADERS := stddef.h stdint.h string.h tineola_driver.h tineola_regs.h

driver-check: $(BUILD)/.exists
	mkdir -p $(DRIVER_DIR)
	gcc -std=c99 -pedantic $(DRIVER_WARNINGS) -O2 -fPIC -c -o $(DRIVER_DIR)/tineola_driver.o sw/tineola_driver.c
	g++ -std=c++11 -pedantic $(DRIVER_WARNINGS) -O2 -fPIC -x c++ -c -o $(DRIVER_DIR)/tineola_driver_cpp.o sw/tineola_driver.c
	gcc -shared -o $(DRIVER_DIR)/libtineola_driver.so $(DRIVER_DIR)/tineola_driver.o
	gcc -std=c99 -pedantic $(DRIVER_WARNINGS) -o $(DRIVER_DIR)/driver_build_c sw/tests/driver_build.c $(DRIVER_DIR)/tineola_driver.o
	g++ -std=c++11 -pedantic $(DRIVER_WARNINGS) -o $(DRIVER_DIR)/driver_build_cpp -x c++ sw/tests/driver_build.c -x none $(DRIVER_DIR)/tineola_driver_cpp.o
	$(DRIVER_DIR)/driver_build_c
	$(DRIVER_DIR)/driver_build_cpp
	$(PYTHON) scripts/check_driver.py sw/tineola_driver.c $(DRIVER_DIR)/tineola_driver.o $(DRIVER_HEADERS)

# Host tests of the driver against the emulated device. A missing library,
# compiler or Python package fails the run, and the time-out keeps it inside
# its share of CI.
DRIVER_LIBRARY ?= $(BUILD)/driver/libtineola_driver.so
DRIVER_TEST_TIMEOUT ?= 170
DRIVER_TEST_FLAGS ?=

driver-test: driver-check
	$(MAKE) --no-print-directory driver-host-test

driver-host-test: $(BUILD)/.exists
	@test -f $(DRIVER_LIBRARY) || { echo "driver-test: FAIL: $(DRIVER_LIBRARY) is missing" >&2; exit 1; }
	PYTHONPATH=model:sw/tests/host PYTHONDONTWRITEBYTECODE=1 timeout $(DRIVER_TEST_TIMEOUT) \
	  $(PYTHON) -m pytest -p no:cacheprovider -v -rfE --durations=8 sw/tests/host \
	    --library $(DRIVER_LIBRARY) --probe-dir $(BUILD)/driver-test $(DRIVER_TEST_FLAGS)

# Model and flow script tests
model-test: $(BUILD)/.exists
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests scripts/tests

# Testbench, every case and one case
TB_RUN ?= $(PYTHON) tb/run_cases.py
TB_ONE ?= $(PYTHON) tb/run_cases.py $(CASE)
CASE ?=

sim: $(BUILD)/.exists
	@if [ -z "$(strip $(TB_RUN))" ]; then echo "sim: TB_RUN is not set, no testbench driver to run" >&2; exit 1; fi
	$(TB_RUN) 2>&1 | $(PYTHON) scripts/expect_passes.py

# The eye training cases take about an hour each, so CI leaves them out and
# the release runs them here, all side by side
TRAINING_JOBS ?= 7
sim-training: $(BUILD)/.exists
	$(PYTHON) tb/run_cases.py --training only --jobs $(TRAINING_JOBS) --timeout 10800 --build $(BUILD)/training 2>&1 | $(PYTHON) scripts/expect_passes.py

sim-one: $(BUILD)/.exists
	@if [ -z "$(strip $(TB_ONE))" ]; then echo "sim-one: TB_ONE is not set, no testbench driver to run" >&2; exit 1; fi
	@if [ -z "$(CASE)" ]; then echo "sim-one: CASE is not set" >&2; exit 1; fi
	$(TB_ONE) 2>&1 | $(PYTHON) scripts/expect_passes.py

# Synthesis
synth: $(BUILD)/.exists
	$(PYTHON) scripts/primitives.py $(FILE_LIST) $(BUILD)/synth/primitives.v
	$(STAGE) synth --input $(RTL) $(FILE_LIST) flow/synth.tcl flow/fold_controls.ys $(BUILD)/synth/primitives.v scripts/synth_summary.py \
	  --tool yosys \
	  --output $(BUILD)/synth/tineola.json \
	  --command "STAGE_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl && \
	    $(PYTHON) scripts/synth_summary.py $(BUILD)/synth/stat.txt $(BUILD)/synth/check.txt"

synth-units: $(BUILD)/.exists
	$(PYTHON) scripts/primitives.py $(FILE_LIST) $(BUILD)/synth-units/primitives.v
	$(STAGE) synth-units --input $(RTL) $(FILE_LIST) flow/synth_units.tcl flow/fold_controls.ys $(BUILD)/synth-units/primitives.v \
	  scripts/synth_summary.py \
	  --tool yosys \
	  --output $(BUILD)/synth-units/stat.txt \
	  --command "STAGE_DIR=$(BUILD)/synth-units yosys -q -l $(BUILD)/synth-units/yosys.log -c flow/synth_units.tcl && \
	    $(PYTHON) scripts/synth_summary.py --units $(BUILD)/synth-units/stat.txt"

# Equivalence of every synthesized module before and after the fold of its controls
FOLD_DIR := $(BUILD)/fold-equivalence

fold-equivalence: $(BUILD)/.exists
	$(PYTHON) scripts/primitives.py $(FILE_LIST) $(FOLD_DIR)/primitives.v
	$(STAGE) fold-equivalence --input $(RTL) $(FILE_LIST) flow/fold_equivalence.tcl flow/fold_equivalence_cells.v flow/fold_controls.ys \
	    $(FOLD_DIR)/primitives.v scripts/fold_equivalence.py \
	  --tool yosys --output $(FOLD_DIR)/summary.md \
	  --command "rm -f $(FOLD_DIR)/modules.txt $(FOLD_DIR)/modules.tsv $(FOLD_DIR)/unproven_* $(FOLD_DIR)/summary.md && \
	    STAGE_DIR=$(FOLD_DIR) yosys -q -l $(FOLD_DIR)/yosys.log -c flow/fold_equivalence.tcl && \
	    $(PYTHON) scripts/fold_equivalence.py $(FOLD_DIR)"

# The same proof on a fold that inverts one clock enable, which must fail it
FOLD_PLANTED_DIR := $(BUILD)/fold-planted
FOLD_PLANTED_FAULT := chtype -set $$_DFFE_PN_ t:$$_DFFE_PP_ %R1

fold-equivalence-planted: $(BUILD)/.exists
	mkdir -p $(FOLD_PLANTED_DIR)
	rm -f $(FOLD_PLANTED_DIR)/modules.txt $(FOLD_PLANTED_DIR)/modules.tsv $(FOLD_PLANTED_DIR)/unproven_* \
	  $(FOLD_PLANTED_DIR)/summary.md
	$(PYTHON) scripts/primitives.py $(FILE_LIST) $(FOLD_PLANTED_DIR)/primitives.v
	{ cat flow/fold_controls.ys; echo '$(FOLD_PLANTED_FAULT)'; } > $(FOLD_PLANTED_DIR)/fold_planted.ys
	STAGE_DIR=$(FOLD_PLANTED_DIR) FOLD_SCRIPT=$(FOLD_PLANTED_DIR)/fold_planted.ys \
	  yosys -q -l $(FOLD_PLANTED_DIR)/yosys.log -c flow/fold_equivalence.tcl
	if $(PYTHON) scripts/fold_equivalence.py $(FOLD_PLANTED_DIR); then \
	  echo "fold-equivalence-planted: FAIL: the proof passed on a fold that inverts an enable" >&2; exit 1; fi
	grep -q "equivalence points unproven" $(FOLD_PLANTED_DIR)/summary.md
	echo "fold-equivalence-planted: PASS: the inverted enable left equivalence points unproven"

# No register of one subcarrier merged with or fed by another's, in the synthesized netlist
isolation: synth
	$(PYTHON) tb/unit/core/isolation.py $(BUILD)/synth/tineola.json
	ISOLATION_NETLIST=$(BUILD)/synth/tineola.json $(PYTHON) -m pytest -q tb/unit/core/test_isolation_netlist.py

# Packing for the device
pack: synth
	$(STAGE) pack --input $(BUILD)/synth/tineola.json $(LPF) scripts/timing_summary.py --tool nextpnr-ecp5 \
	  --output $(BUILD)/pack/summary.md \
	  --command "nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(LPF) \
	      --json $(BUILD)/synth/tineola.json --pack-only \
	      --report $(BUILD)/pack/report.json -q -l $(BUILD)/pack/nextpnr.log && \
	    $(PYTHON) scripts/timing_summary.py --pack-only --title 'Packing, LFE5U-85F CABGA554' \
	      --report $(BUILD)/pack/report.json --log $(BUILD)/pack/nextpnr.log --markdown $(BUILD)/pack/summary.md"

# Place and route of one grade and seed
GRADE ?= 8
# Committed seed of each grade
SEED_8 ?= 2
SEED_7 ?= 1
SEED ?= $(SEED_$(GRADE))
FLOORPLAN ?= flow/floorplan.py
PNR_DIR = $(BUILD)/pnr/g$(GRADE)_s$(SEED)

pnr: synth
	$(MAKE) --no-print-directory pnr-run GRADE=$(GRADE) SEED=$(SEED)

pnr-run:
	$(STAGE) pnr/g$(GRADE)_s$(SEED) \
	  --input $(BUILD)/synth/tineola.json $(LPF) flow/pnr.sh flow/floorplan.py scripts/timing_summary.py \
	    scripts/placement_png.py \
	  --tool nextpnr-ecp5 --output $(PNR_DIR)/summary.md \
	  --command "FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $(GRADE) $(SEED) $(BUILD)/synth/tineola.json $(LPF) $(PNR_DIR)"

# Floorplan against the netlist, packing only
floorplan: synth
	$(STAGE) floorplan --input $(BUILD)/synth/tineola.json $(LPF) flow/floorplan.py --tool nextpnr-ecp5 \
	  --output $(BUILD)/floorplan/floorplan.md \
	  --command "FLOORPLAN_REPORT=$(BUILD)/floorplan/floorplan.md nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	      --lpf $(LPF) --json $(BUILD)/synth/tineola.json --run flow/floorplan.py -q -l $(BUILD)/floorplan/nextpnr.log"

# Seeds side by side, one nextpnr process and core each
SEEDS ?= 1 2 3 4
PNR_JOBS ?= $(words $(SEEDS))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr-run GRADE=$(GRADE) SEED=$*

pnr-seeds: synth
	$(MAKE) --no-print-directory -k -j $(PNR_JOBS) $(addprefix pnr-seed-,$(SEEDS)) GRADE=$(GRADE) || true
	$(PYTHON) scripts/timing_summary.py --title "Grade $(GRADE), seeds $(SEEDS)" \
	  --seeds $(foreach s,$(SEEDS),$(BUILD)/pnr/g$(GRADE)_s$(s)) --committed $(BUILD)/pnr/g$(GRADE)_s$(SEED) \
	  --markdown $(BUILD)/pnr/g$(GRADE)_seeds.md

# Bitstream from the committed seed's routed design, which pnr writes even
# when a clock fails, so that packing is checked apart from timing
bit: $(BUILD)/.exists
	@if [ ! -f $(PNR_DIR)/tineola.config ]; then \
	  echo "bit: $(PNR_DIR)/tineola.config is missing, run make pnr GRADE=$(GRADE) first" >&2; exit 1; fi
	$(STAGE) bit/g$(GRADE) --input $(PNR_DIR)/tineola.config --tool ecppack \
	  --output $(BUILD)/bit/g$(GRADE)/tineola.bit \
	  --command "ecppack --compress $(PNR_DIR)/tineola.config $(BUILD)/bit/g$(GRADE)/tineola.bit && \
	    ls -l $(BUILD)/bit/g$(GRADE)/tineola.bit"

# Protocol models, outside CI
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing, the Murphi models cannot run" >&2
	@exit 1
endif

# Planted bugs, the rows of CI and those of the release. Each row's check runs
# its testbench cases on two cores, three rows at a time.
MUTANT_JOBS ?= 3
MUTANT_CASE_JOBS ?= 2
MUTANT_RUN = $(PYTHON) scripts/plant_bugs.py run --jobs $(MUTANT_JOBS) --case-jobs $(MUTANT_CASE_JOBS) \
  --python $(PYTHON)

mutants: $(BUILD)/.exists
	$(MUTANT_RUN) --run ci

mutants-release: $(BUILD)/.exists
	$(MUTANT_RUN) --run release

mutants-draw:
	$(PYTHON) scripts/plant_bugs.py draw

# Continuous integration, the README's test command
ci: $(BUILD)/.exists
	MAKE="$(MAKE)" flow/ci.sh

# Release from a clean checkout
release: $(BUILD)/.exists
	MAKE="$(MAKE)" BUILD="$(BUILD)" SEED_8="$(SEED_8)" SEED_7="$(SEED_7)" flow/release.sh

# Both grades, every seed side by side
GRADES ?= 8 7
PNR_GRADE_JOBS ?= $(words $(foreach g,$(GRADES),$(SEEDS)))

pnr-run-g%:
	$(MAKE) --no-print-directory pnr-run GRADE=$(firstword $(subst _s, ,$*)) SEED=$(lastword $(subst _s, ,$*))

pnr-grades: synth
	$(MAKE) --no-print-directory -k -j $(PNR_GRADE_JOBS) \
	  $(foreach g,$(GRADES),$(foreach s,$(SEEDS),pnr-run-g$(g)_s$(s))) || true
	$(MAKE) --no-print-directory pnr-summaries

# Seed tables of both grades from runs already made
pnr-summaries: $(BUILD)/.exists
	status=0; $(foreach g,$(GRADES), \
	  $(PYTHON) scripts/timing_summary.py --title "Grade $(g), seeds $(SEEDS)" \
	    --seeds $(foreach s,$(SEEDS),$(BUILD)/pnr/g$(g)_s$(s)) --committed $(BUILD)/pnr/g$(g)_s$(SEED_$(g)) \
	    --markdown $(BUILD)/pnr/g$(g)_seeds.md || status=1;) exit $$status

# Release checks of the routed design
.PHONY: crossings io-budget

crossings: $(BUILD)/.exists
	$(PYTHON) scripts/crossings.py --routed $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/tineola.sdf \
	  --title "Clock crossings, grade $(GRADE), seed $(SEED)" --report $(PNR_DIR)/crossings.md

io-budget: $(BUILD)/.exists
	$(PYTHON) scripts/io_budget.py --grade $(GRADE) --routed $(PNR_DIR)/routed.json --report $(PNR_DIR)/io_budget.md

# No link_host reset copy reaching the counter crossing's load enables
.PHONY: reset-reach

reset-reach: $(BUILD)/.exists
	$(PYTHON) scripts/net_sinks.py $(PNR_DIR)/routed.json 'u_link_host\.host_rst_TRELLIS_FF_Q$$' \
	  --forbid 'u_counters_cross\.g_load|load_word' > $(PNR_DIR)/reset_reach.txt || { cat $(PNR_DIR)/reset_reach.txt; exit 1; }
	tail -n 1 $(PNR_DIR)/reset_reach.txt

# Endpoints of one clock near its limit, listed into the seed's folder
CLOCK ?= core_clk
SLACK_MARGIN ?= 1.0

.PHONY: endpoint-slack

endpoint-slack: $(BUILD)/.exists
	$(PYTHON) scripts/endpoint_slack.py --routed $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/tineola.sdf \
	  --clock '$(CLOCK)' --margin $(SLACK_MARGIN) \
	  --report $(PNR_DIR)/endpoint_slack_$(subst ],,$(subst [,_,$(CLOCK))).txt

# Release checks on the testbench side
.PHONY: coverage netlist-smoke four-state full-length unit

COVERAGE_JOBS ?= 6
FULL_LENGTH_JOBS ?= 4

coverage: $(BUILD)/.exists
	$(PYTHON) tb/coverage.py --jobs $(COVERAGE_JOBS) 2>&1 | $(PYTHON) scripts/expect_passes.py

netlist-smoke: synth
	$(PYTHON) tb/netlist_smoke.py 2>&1 | $(PYTHON) scripts/expect_passes.py

four-state: $(BUILD)/.exists
	$(PYTHON) tb/four_state.py 2>&1 | $(PYTHON) scripts/expect_passes.py

full-length: $(BUILD)/.exists
	$(PYTHON) tb/full_length.py --jobs $(FULL_LENGTH_JOBS) 2>&1 | $(PYTHON) scripts/expect_passes.py

# Unit testbenches of the link side, the core side and the host interface
unit: $(BUILD)/.exists
	status=0; \
	tb/unit/link/run_tests.sh || status=1; \
	sh tb/unit/core/run.sh || status=1; \
	tb/unit/host/run.sh || status=1; \
	tb/unit/delay/run.sh || status=1; \
	exit $$status

# The same benches one at a time, for CI to run side by side
.PHONY: unit-link unit-core unit-host unit-delay

unit-link: $(BUILD)/.exists
	tb/unit/link/run_tests.sh

unit-core: $(BUILD)/.exists
	sh tb/unit/core/run.sh

unit-delay: $(BUILD)/.exists
	tb/unit/delay/run.sh

unit-host: $(BUILD)/.exists
	tb/unit/host/run.sh

clean:
	rm -rf $(BUILD)/lint $(BUILD)/regmap $(BUILD)/synth $(BUILD)/synth-units $(BUILD)/pack $(BUILD)/floorplan $(BUILD)/pnr $(BUILD)/bit $(BUILD)/mutants
