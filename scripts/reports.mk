# Reports and checks on the final layout beyond the sign-off command

REPORTS_MK := $(lastword $(MAKEFILE_LIST))
REPORTS_DIR ?= build/reports
REPORT_RESULTS ?= $(or $(FINAL_RESULTS),build/flow/results/ihp-sg13g2/trancoso_tmu/eco)
REPORT_ODB ?= $(REPORT_RESULTS)/6_final.odb
REPORT_GDS ?= $(REPORT_RESULTS)/6_final.gds
PORT_SKEW_BAR_PS ?= 500
PYTHON_EXE ?= python3

# SPEF is the folder of the sign-off's extracted parasitics, one file per corner. SPEF=estimate
# estimates them from the global routes instead, and SPEF=placement from the placement, and the
# reports say so.
SPEF ?= build/signoff/trancoso_tmu/parasitics

REPORT_OPENROAD = openroad -no_init -threads 4 -exit
REPORT_ENV = REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_DIR=$(abspath $(REPORTS_DIR)) \
  SPEF=$(if $(filter estimate placement,$(SPEF)),$(SPEF),$(abspath $(SPEF))) $(if $(STAGES),STAGES="$(STAGES)")

.PHONY: reports stage-slack cloned-registers port-clocks clock-tree top-metal2 macro-pins detours detours-grt \
  reports-spoiled detours-spoiled

# One after the other, so that a parallel make keeps to four threads, and every report is written
# even when an earlier one fails.
reports:
	status=0; \
	for target in stage-slack cloned-registers port-clocks clock-tree top-metal2 macro-pins; do \
	  $(MAKE) --no-print-directory -f $(REPORTS_MK) $$target REPORT_RESULTS=$(REPORT_RESULTS) || status=1; \
	done; \
	exit $$status

stage-slack:
	$(REPORT_ENV) $(REPORT_OPENROAD) scripts/stage_slack.tcl

cloned-registers:
	$(REPORT_ENV) $(REPORT_OPENROAD) scripts/cloned_registers.tcl

# slew and driver distance at the SRAM input pins, slow corner
macro-pins:
	MAX_WIRE_LENGTH_UM=$$(sed -n 's/^export MAX_WIRE_LENGTH_UM = //p' flow/config.mk) \
	  $(REPORT_ENV) $(REPORT_OPENROAD) scripts/macro_pins.tcl

# One session per corner and mode, since OpenSTA mixes the delays of corners loaded together.
PORT_CLOCK_SESSIONS = func_slow func_fast shift_slow shift_fast

port-clocks:
	rm -rf $(REPORTS_DIR)/port_clocks $(REPORTS_DIR)/port_clocks.rst
	status=0; \
	for session in $(PORT_CLOCK_SESSIONS); do \
	  REPORT_MODE=$${session%_*} REPORT_CORNER=$${session#*_} PORT_SKEW_BAR_PS=$(PORT_SKEW_BAR_PS) \
	    $(REPORT_ENV) $(REPORT_OPENROAD) scripts/port_clocks.tcl || status=1; \
	done; \
	cat $(PORT_CLOCK_SESSIONS:%=$(REPORTS_DIR)/port_clocks/%.rst) > $(REPORTS_DIR)/port_clocks.rst || status=1; \
	exit $$status

# clock cells, insertion delay, skew and clock power, one session per corner and mode
clock-tree:
	rm -rf $(REPORTS_DIR)/clock_tree $(REPORTS_DIR)/clock_tree.rst
	status=0; \
	for session in $(PORT_CLOCK_SESSIONS); do \
	  REPORT_MODE=$${session%_*} REPORT_CORNER=$${session#*_} \
	    $(REPORT_ENV) $(REPORT_OPENROAD) scripts/clock_tree_report.tcl || status=1; \
	done; \
	cat $(PORT_CLOCK_SESSIONS:%=$(REPORTS_DIR)/clock_tree/%.rst) > $(REPORTS_DIR)/clock_tree.rst || status=1; \
	exit $$status

top-metal2:
	REPORT_GDS=$(abspath $(REPORT_GDS)) REPORT_DIR=$(abspath $(REPORTS_DIR)) $(PYTHON_EXE) scripts/top_metal2.py

# detours
# Routed length against the pins' box, on the final layout and on the guides of global routing,
# where a detour first shows.
DETOUR_LIMIT ?= 0
DETOUR_GRT_ODB ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/trancoso_tmu/base)/5_1_grt.odb

detours:
	DETOUR_ODB=$(REPORT_ODB) DETOUR_MODE=routed DETOUR_LIMIT=$(DETOUR_LIMIT) \
	  DETOUR_TSV=$(REPORTS_DIR)/detours.tsv DETOUR_REPORT=$(REPORTS_DIR)/detours.txt \
	  $(REPORT_OPENROAD) scripts/detours.tcl

detours-grt:
	DETOUR_ODB=$(DETOUR_GRT_ODB) DETOUR_MODE=guides DETOUR_LIMIT=$(DETOUR_LIMIT) \
	  DETOUR_TSV=$(REPORTS_DIR)/detours_grt.tsv DETOUR_REPORT=$(REPORTS_DIR)/detours_grt.txt \
	  $(REPORT_OPENROAD) scripts/detours.tcl

# spoiled inputs
# Each check runs once on an input spoiled on purpose and must fail with the expected message. The
# timing ones need a global-routed REPORT_ODB and SPEF=estimate, or a final run.
REPORT_SPOILED = $(REPORTS_DIR)/spoiled
REPORT_SPOILED_ENV = REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_DIR=$(abspath $(REPORT_SPOILED)) \
  SPEF=$(if $(filter estimate placement,$(SPEF)),$(SPEF),$(abspath $(SPEF)))
REPORT_SPOILED_STAGES = 00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16 17

# report_expect_failure LOG PATTERN: the last command failed and its log holds the pattern
report_expect_failure = status=$$?; test $$status -ne 0 && grep -q $(2) $(1) \
  && echo "fails as expected: $$(grep -m1 FAIL $(1))" || { echo "did not fail as expected, see $(1)"; exit 1; }

reports-spoiled:
	rm -rf $(REPORT_SPOILED)
	mkdir -p $(REPORT_SPOILED)/no_parasitics

# stage list with a stage that the design does not have
	STAGES="$(REPORT_SPOILED_STAGES)" $(REPORT_SPOILED_ENV) $(REPORT_OPENROAD) scripts/stage_slack.tcl \
	  > $(REPORT_SPOILED)/stage_slack.log 2>&1; $(call report_expect_failure,$(REPORT_SPOILED)/stage_slack.log,"no register of stage s17")

# parasitics missing and no SPEF=estimate
	$(REPORT_SPOILED_ENV) SPEF=$(abspath $(REPORT_SPOILED))/no_parasitics $(REPORT_OPENROAD) scripts/stage_slack.tcl \
	  > $(REPORT_SPOILED)/no_parasitics.log 2>&1; $(call report_expect_failure,$(REPORT_SPOILED)/no_parasitics.log,"no parasitics")

# lane 2's threshold register renamed as if cloned, so the named register is missing
# The copy keeps the database's time, or the session would refuse the older SPEF first.
	printf '%s\n' 'read_db $(abspath $(REPORT_ODB))' \
	  'foreach instance [[ord::get_db_block] getInsts] {' \
	  '  set name [$$instance getName]' \
	  '  if {[string match {u_pass_control/g_lane*2*.u_compare_lane/s08_threshold*} $$name]} {' \
	  '    $$instance rename [string map {s08_threshold s08_threshold_clone1} $$name]' \
	  '  }' \
	  '}' \
	  'write_db $(abspath $(REPORT_SPOILED))/renamed.odb' | openroad -no_init -threads 4 > $(REPORT_SPOILED)/renamed.log 2>&1
	touch -r $(REPORT_ODB) $(REPORT_SPOILED)/renamed.odb
	$(REPORT_SPOILED_ENV) REPORT_ODB=$(abspath $(REPORT_SPOILED))/renamed.odb $(REPORT_OPENROAD) scripts/cloned_registers.tcl \
	  > $(REPORT_SPOILED)/cloned_registers.log 2>&1; \
	  $(call report_expect_failure,$(REPORT_SPOILED)/cloned_registers.log,"no register u_pass_control/g_lane.2..u_compare_lane/s08_threshold")

# port register spread held to 50 ps
	REPORT_MODE=func REPORT_CORNER=slow PORT_SKEW_BAR_PS=50 $(REPORT_SPOILED_ENV) $(REPORT_OPENROAD) scripts/port_clocks.tcl \
	  > $(REPORT_SPOILED)/port_clocks.log 2>&1; $(call report_expect_failure,$(REPORT_SPOILED)/port_clocks.log,"over 50 ps")

# GDS with two wide TopMetal2 straps 3 um apart beside a Metal1 box (layers 134/0 and 8/0 in the
# kit's layer map), an empty GDS and a missing one
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell("trancoso_tmu"); top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 10, 10)); [top.shapes(layout.layer(134, 0)).insert(db.DBox(x, 0, x + 10, 100)) for x in map(float, sys.argv[2:])]; layout.write(sys.argv[1])' \
	  $(REPORT_SPOILED)/straps.gds 20 33
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.create_cell("trancoso_tmu"); layout.write(sys.argv[1])' \
	  $(REPORT_SPOILED)/empty.gds
	REPORT_GDS=$(abspath $(REPORT_SPOILED))/straps.gds REPORT_DIR=$(abspath $(REPORT_SPOILED)) $(PYTHON_EXE) scripts/top_metal2.py \
	  > $(REPORT_SPOILED)/straps.log 2>&1; $(call report_expect_failure,$(REPORT_SPOILED)/straps.log,"1 TM2.bR violations")
	REPORT_GDS=$(abspath $(REPORT_SPOILED))/empty.gds REPORT_DIR=$(abspath $(REPORT_SPOILED)) $(PYTHON_EXE) scripts/top_metal2.py \
	  > $(REPORT_SPOILED)/empty.log 2>&1; $(call report_expect_failure,$(REPORT_SPOILED)/empty.log,"has no shapes")
	REPORT_GDS=$(abspath $(REPORT_SPOILED))/missing.gds REPORT_DIR=$(abspath $(REPORT_SPOILED)) $(PYTHON_EXE) scripts/top_metal2.py \
	  > $(REPORT_SPOILED)/missing.log 2>&1; $(call report_expect_failure,$(REPORT_SPOILED)/missing.log,"no GDS")

# detours: in a case of the kit's buffers one net goes 200 um out and back, and it must be the one
# net reported in both modes. The case without it must pass, and guides mode on a database without
# guides must fail.
	$(MAKE) --no-print-directory -f $(REPORTS_MK) detours-spoiled

PDK_ROOT ?= /opt/pdk
DETOUR_CASE = tests/cases/detours
DETOUR_SPOILED = $(REPORT_SPOILED)/detours
DETOUR_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

detours-spoiled:
	rm -rf $(DETOUR_SPOILED)
	mkdir -p $(DETOUR_SPOILED)
	printf '%s\n' 'read_lef $(DETOUR_LEF)/sg13g2_tech.lef' 'read_lef $(DETOUR_LEF)/sg13g2_stdcell.lef' \
	  'read_def $(DETOUR_CASE)/detours.def' 'write_db $(DETOUR_SPOILED)/no_guides.odb' \
	  'read_guides $(DETOUR_CASE)/detours.guide' 'write_db $(DETOUR_SPOILED)/detour.odb' \
	  'odb::dbNet_destroy [[ord::get_db_block] findNet detour]' 'write_db $(DETOUR_SPOILED)/straight.odb' \
	  | openroad -no_init -threads 4 > $(DETOUR_SPOILED)/case.log 2>&1
	for mode in routed guides; do \
	  DETOUR_ODB=$(DETOUR_SPOILED)/detour.odb DETOUR_MODE=$$mode DETOUR_TSV=$(DETOUR_SPOILED)/detour_$$mode.tsv \
	    $(REPORT_OPENROAD) scripts/detours.tcl > $(DETOUR_SPOILED)/detour_$$mode.log 2>&1; \
	    $(call report_expect_failure,$(DETOUR_SPOILED)/detour_$$mode.log,"detours: FAIL 1 detouring nets"); \
	  test "$$(tail -n +2 $(DETOUR_SPOILED)/detour_$$mode.tsv | cut -f 1,3)" = "$$(printf 'detour\tu_far')" \
	    || { echo "net detour of u_far is not the one net reported, see $(DETOUR_SPOILED)/detour_$$mode.tsv"; exit 1; }; \
	  DETOUR_ODB=$(DETOUR_SPOILED)/straight.odb DETOUR_MODE=$$mode \
	    $(REPORT_OPENROAD) scripts/detours.tcl > $(DETOUR_SPOILED)/straight_$$mode.log 2>&1 \
	    && grep -q "detours: PASS 0 detouring nets" $(DETOUR_SPOILED)/straight_$$mode.log \
	    && echo "passes as expected: $$(grep -m1 'detours: PASS' $(DETOUR_SPOILED)/straight_$$mode.log)" \
	    || { echo "did not pass as expected, see $(DETOUR_SPOILED)/straight_$$mode.log"; exit 1; }; \
	done
	DETOUR_ODB=$(DETOUR_SPOILED)/no_guides.odb DETOUR_MODE=guides $(REPORT_OPENROAD) scripts/detours.tcl \
	  > $(DETOUR_SPOILED)/no_guides.log 2>&1; $(call report_expect_failure,$(DETOUR_SPOILED)/no_guides.log,"no global-routing guides")
