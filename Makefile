# Trancoso-TMU: tests, implementation and sign-off

include scripts/grade.mk

SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_CORES ?= 6

include flow/flow.mk
include scripts/scan_shift.mk
include scripts/xstate.mk
include scripts/reports.mk
include scripts/views.mk
include scripts/pins.mk
include scripts/power_estimate.mk
include scripts/power_report.mk
include scripts/constraints.mk
include scripts/gate_reset.mk
include scripts/antenna.mk

.PHONY: all test model-test cases bench full-scale mutants faults early ci signoff signoff-own spoiled power-sources

all: ci

# reference model and cases
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/gen_cases.py

# bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-rtl

# The sign-off bench takes twelve runs at most, so the thirteenth case runs here, and as an extra bench
# under coverage and mutants.
FULL_SCALE_DIR = build/full-scale
FULL_SCALE_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

full-scale:
	rm -rf $(FULL_SCALE_DIR)
	mkdir -p $(FULL_SCALE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tmu_tb \
	  --Mdir $(FULL_SCALE_DIR) -o bench -j 4 scripts/bench_cells.sv $(wildcard tb/models/*.sv) $(FULL_SCALE_FILES) \
	  > $(FULL_SCALE_DIR)/build.log 2>&1 || { tail -n 20 $(FULL_SCALE_DIR)/build.log; exit 1; }
	@$(FULL_SCALE_DIR)/bench +test=full_scale +period_ns=8.333 > $(FULL_SCALE_DIR)/run.log 2>&1; \
	  status=$$?; grep -m 10 "^BENCH" $(FULL_SCALE_DIR)/run.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(FULL_SCALE_DIR)/run.log && ! grep -q "BENCH FAIL" $(FULL_SCALE_DIR)/run.log \
	  || { echo "full-scale: FAIL"; exit 1; }

# the project's planted faults, each of which full-scale must catch
faults: mutants
	signoff run $(SIGNOFF_CONFIG) --only faults -j $(SIGNOFF_CORES) --out build/signoff-faults

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

# the checks that every landing runs
ci: model-test sdc-check mutants faults early reset-bounds-synth check-floorplan check-floorplan-spoiled \
  antenna-check-spoiled

test: ci

# sign-off of the final layout
# The command at both grades first, then the project's own checks of what it does not measure, those
# that take the grade at both (TARGET@GRADE). Every check runs even when an earlier one fails, and any
# failure fails the target. The runs' figures go to runs/signoff.csv (--record), the table of the run
# record, each configuration under its own name.
graded = $(foreach grade,$(GRADES),$(1)@$(grade))

SIGNOFF_OWN = check-floorplan scan-shift xstate-sim netlist-latency $(call graded,reports) detours views views-check \
  lef-pins-check $(call graded,power-report) sdc-check reset-bounds gate-reset antenna-check macro-diodes spoiled

# every target in turn, failing at the end if any failed
run_each = status=0; \
	for entry in $(1); do \
	  case $$entry in *@*) set -- $${entry%@*} GRADE=$${entry\#*@};; *) set -- $$entry;; esac; \
	  $(MAKE) --no-print-directory "$$@" || { echo "$$entry: FAIL"; status=1; }; \
	done; \
	exit $$status

# Each own check once more on a spoiled input, where it must fail
SPOILED = check-floorplan-spoiled floorplan-plan-spoiled scan-shift-spoiled xstate-sim-spoiled \
  netlist-latency-spoiled $(call graded,reports-spoiled) detours-spoiled $(call graded,views-check-spoiled) \
  lef-pins-check-spoiled $(call graded,power-report-spoiled) sdc-check-spoiled reset-bounds-spoiled \
  antenna-check-spoiled macro-diodes-spoiled

# The two configurations run side by side, on 7 cores each by default.
SIGNOFF_CORES_120 ?= 7
SIGNOFF_CORES_133 ?= 7
SIGNOFF_LOGS = build/signoff-logs

signoff: eco
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/trancoso_tmu.toml -j $(SIGNOFF_CORES_120) --record > $(SIGNOFF_LOGS)/trancoso_tmu.log 2>&1 & first=$$!; \
	signoff run signoff/trancoso_tmu_133.toml -j $(SIGNOFF_CORES_133) --record > $(SIGNOFF_LOGS)/trancoso_tmu_133.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	for name in trancoso_tmu trancoso_tmu_133; do \
	  tail -n 3 $(SIGNOFF_LOGS)/$$name.log; \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no figures of $$name"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

spoiled:
	$(call run_each,$(SPOILED))

signoff-own:
	$(call run_each,$(SIGNOFF_OWN))

# supply feed points for the [power] table of the sign-off configuration
power-sources: floorplan
	FLOW_ODB=$(FLOW_RESULTS)/2_floorplan.odb STRAP_PITCH=200 SOURCES_FILE=$(CURDIR)/build/power_sources.toml \
	  $(FLOW_OPENROAD) $(CURDIR)/flow/power_sources.tcl
	cat build/power_sources.toml
