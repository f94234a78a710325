# Implementation flow targets, run from the project root

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trancoso_tmu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/trancoso_tmu/$(FLOW_VARIANT)
FLOW_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  $(if $(TMU_RTL),TMU_RTL="$(TMU_RTL)")

# ORFS tracks files but not settings, so any change to the settings, hooks or constraints starts the
# variant again from synthesis.
FLOW_SETTINGS = flow/config.mk constraints/flow.sdc \
  $(filter-out flow/synth_report.tcl flow/outline.tcl flow/power_sources.tcl flow/eco.tcl flow/eco_parasitics.tcl,$(wildcard flow/*.tcl))
FLOW_STAMP = $(FLOW_RESULTS)/settings.stamp

.PHONY: synth floorplan place cts grt route finish eco synth-report outline check-floorplan layout-picture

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

# ECO on the routed database
# It runs in a variant of its own, from the routed database and parasitics extracted at each corner,
# and ORFS then writes the final views of that variant. FINAL_RESULTS is what sign-off reads.
ECO_VARIANT = eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trancoso_tmu/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

eco: finish
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.gds

$(FINAL_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl flow/eco_parasitics.tcl flow/clock_tree_tools.tcl
	rm -rf $(FINAL_RESULTS)
	mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FINAL_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics
	test -f $(FINAL_RESULTS)/5_4_eco_slow.spef -a -f $(FINAL_RESULTS)/5_4_eco_fast.spef
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(FINAL_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	test -f $@

layout-picture: eco
	openroad -python -no_init $(CURDIR)/flow/layout_picture.py $(FINAL_RESULTS)/6_final.odb runs/layout.png
