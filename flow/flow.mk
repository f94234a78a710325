# Implementation flow targets, run from the project root

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_RELEASE ?= 1.4
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trancoso_tmu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/trancoso_tmu/$(FLOW_VARIANT)
FLOW_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# ORFS's own makefile is not safe under a parallel make (under -j 2 it found no rule for
# 2_1_floorplan.sdc), so it always runs as one job.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  $(if $(TMU_RTL),TMU_RTL="$(TMU_RTL)")

# ORFS tracks files but not settings, so any change to the settings, hooks or constraints starts the
# variant again from synthesis.
FLOW_SETTINGS = flow/config.mk constraints/flow.sdc constraints/flow_133.sdc \
  $(filter-out flow/synth_report.tcl flow/outline.tcl flow/power_sources.tcl flow/eco.tcl flow/eco_parasitics.tcl flow/eco_opens.tcl,$(wildcard flow/*.tcl))
FLOW_STAMP = $(FLOW_RESULTS)/settings.stamp

# The release's settings are make variables, so the stamp also follows a record of the release that
# built the variant. The record is rewritten only when it changes, and only on the way to a flow
# target, so that a report or check run at another release leaves the variant alone.
FLOW_RELEASE_RECORD = $(FLOW_RESULTS)/flow_release.txt
FLOW_SETTINGS += $(FLOW_RELEASE_RECORD)

$(FLOW_RELEASE_RECORD): flow-release-record
	@mkdir -p $(dir $@)
	@test "$$(cat $@ 2>/dev/null)" = "$(FLOW_RELEASE)" || echo "$(FLOW_RELEASE)" > $@

.PHONY: flow-release-record

.PHONY: synth floorplan place cts grt route finish eco synth-report outline check-floorplan \
  check-floorplan-spoiled floorplan-plan-spoiled layout-picture

synth floorplan place cts grt route finish: $(FLOW_STAMP)
	$(ORFS) $@

$(FLOW_STAMP): $(FLOW_SETTINGS)
	$(ORFS) clean_all
	mkdir -p $(dir $@)
	touch $@

synth-report: synth
	FLOW_ODB=$(FLOW_RESULTS)/1_synth.odb FLOW_REPORT=$(FLOW_REPORTS)/synth_units.txt \
	  $(FLOW_OPENROAD) $(CURDIR)/flow/synth_report.tcl
	cat $(FLOW_REPORTS)/synth_units.txt

outline: floorplan
	FLOW_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  $(FLOW_OPENROAD) $(CURDIR)/flow/outline.tcl

check-floorplan: place
	CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  CHECK_CONFIG=$(CURDIR)/flow/config.mk $(FLOW_OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# The same placement against settings that name the other macro plan, a macro gap wider than the
# placement keeps and a top layer above Metal5
check-floorplan-spoiled: place
	mkdir -p build/spoiled
	sed -e 's/^export FLOORPLAN_MACRO_PLAN .*/export FLOORPLAN_MACRO_PLAN = lines/' \
	  -e 's/^export FLOORPLAN_MACRO_GAP .*/export FLOORPLAN_MACRO_GAP = 500/' \
	  -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk > build/spoiled/config.mk
	CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  CHECK_CONFIG=$(CURDIR)/build/spoiled/config.mk $(FLOW_OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl \
	  > build/spoiled/check_floorplan.log 2>&1; \
	status=$$?; cat build/spoiled/check_floorplan.log; \
	test $$status -ne 0 && grep -q "^FAIL macro_lines" build/spoiled/check_floorplan.log \
	  && grep -q "^FAIL macro_placement" build/spoiled/check_floorplan.log \
	  && grep -q "^FAIL routing_layers" build/spoiled/check_floorplan.log \
	  && echo "check-floorplan fails as expected on spoiled settings"

# Macro placement stops on a plan name that it does not know (FLW-0514), in a variant of its own
floorplan-plan-spoiled:
	mkdir -p build/spoiled
	$(MAKE) --no-print-directory floorplan FLOW_VARIANT=spoiled_plan FLOORPLAN_MACRO_PLAN=rows \
	  > build/spoiled/floorplan_plan.log 2>&1; \
	status=$$?; tail -n 5 build/spoiled/floorplan_plan.log; \
	test $$status -ne 0 && grep -q "FLW-0514" build/spoiled/floorplan_plan.log \
	  && echo "floorplan fails as expected on an unknown macro plan"

# ECO on the routed database
# It runs in a variant of its own, from the routed database and parasitics extracted at each corner,
# and ORFS then writes the final views of that variant. FINAL_RESULTS is what sign-off reads.
ECO_VARIANT = eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trancoso_tmu/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

ECO_ROUNDS ?= 2

# After the rounds, nets whose extracted wires leave pins apart are routed again (ECO_OPENS=1).
ECO_OPENS ?= 1
ECO_NEXT_ROUND = $(shell echo $$(($(ECO_ROUNDS) + 1)))

eco: finish
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.gds

# Each round extracts the routed wires in a session of its own and then repairs against them.
$(FINAL_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl flow/eco_parasitics.tcl flow/clock_tree_tools.tcl \
  $(if $(filter 1,$(ECO_OPENS)),flow/eco_opens.tcl flow/split_nets.py)
	rm -rf $(FINAL_RESULTS)
	mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FINAL_RESULTS)/
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco$${round}_parasitics || exit 1; \
	  test -f $(FINAL_RESULTS)/5_4_eco$${round}_slow.spef -a -f $(FINAL_RESULTS)/5_4_eco$${round}_fast.spef || exit 1; \
	  ECO_ROUND=$$round $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$$round || exit 1; \
	  test -f $(FINAL_RESULTS)/5_4_eco$$round.odb || exit 1; \
	done
	last=5_4_eco$(ECO_ROUNDS); \
	if [ "$(ECO_OPENS)" = 1 ]; then \
	  ECO_ROUND=$(ECO_NEXT_ROUND) ECO_PARASITICS_INPUT=$$last ECO_PARASITICS_OUTPUT=5_4_eco_opens_before \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_opens_before || exit 1; \
	  python3 flow/split_nets.py $(FINAL_RESULTS)/5_4_eco_opens_before_slow.spef > $(FINAL_RESULTS)/5_4_eco_opens.txt || exit 1; \
	  ECO_OPENS_INPUT=$$last ECO_OPENS_LIST=$(FINAL_RESULTS)/5_4_eco_opens.txt \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_opens.tcl RUN_LOG_NAME_STEM=5_4_eco_opens || exit 1; \
	  ECO_ROUND=$(ECO_NEXT_ROUND) ECO_PARASITICS_INPUT=5_4_eco_opens ECO_PARASITICS_OUTPUT=5_4_eco_opens_after \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_opens_after || exit 1; \
	  python3 flow/split_nets.py $(FINAL_RESULTS)/5_4_eco_opens_after_slow.spef > $(FINAL_RESULTS)/5_4_eco_opens_left.txt || exit 1; \
	  if [ -s $(FINAL_RESULTS)/5_4_eco_opens_left.txt ]; then \
	    echo "ECO opens: nets still split after the reroute:"; cat $(FINAL_RESULTS)/5_4_eco_opens_left.txt; exit 1; \
	  fi; \
	  last=5_4_eco_opens; \
	fi; \
	cp $(FINAL_RESULTS)/$$last.odb $(FINAL_RESULTS)/6_1_fill.odb
	cp $(FINAL_RESULTS)/5_route.sdc $(FINAL_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	test -f $@

layout-picture: eco
	openroad -python -no_init $(CURDIR)/flow/layout_picture.py $(FINAL_RESULTS)/6_final.odb runs/layout.png
