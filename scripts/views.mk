# Hand-off views of the final layout for the chip

VIEWS_RESULTS ?= $(or $(FINAL_RESULTS),build/flow/results/ihp-sg13g2/trancoso_tmu/eco)
VIEWS_DIR ?= build/views
VIEWS_ODB = $(abspath $(VIEWS_RESULTS))/6_final.odb
VIEWS_GDS = $(abspath $(VIEWS_RESULTS))/6_final.gds
VIEWS_MODES = func shift
VIEWS_LIB_CORNERS = slow fast
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_OPENROAD = openroad -no_init -threads 4 -exit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

# capacitance factor on the kit's nominal extraction rules for each corner
VIEWS_SPEF_CORNERS = slow 1.12 fast 0.88 typ 1.0
VIEWS_SPEF_NAMES = slow fast typ

VIEWS_SPEF_FILES = $(foreach corner,$(VIEWS_SPEF_NAMES),$(VIEWS_DIR)/trancoso_tmu_$(corner).spef)
# The views are one layout for both grades, with an SDC for each grade and mode. Only func differs
# between the grades, and the Liberty models are written from the 120 MHz SDC.
VIEWS_LIB_SDC_FILES = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/trancoso_tmu_$(mode).sdc)
VIEWS_GRADE_SDCS = func func_133 shift
VIEWS_SDC_FILES = $(foreach sdc,$(VIEWS_GRADE_SDCS),$(VIEWS_DIR)/trancoso_tmu_$(sdc).sdc)
VIEWS_LIB_FILES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_LIB_CORNERS),\
  $(VIEWS_DIR)/trancoso_tmu_$(mode)_$(corner).lib $(VIEWS_DIR)/trancoso_tmu_$(mode)_$(corner)_min.lib))
VIEWS_NETLISTS = $(VIEWS_DIR)/trancoso_tmu.v $(VIEWS_DIR)/trancoso_tmu_pg.v
VIEWS_FILES = $(VIEWS_DIR)/trancoso_tmu.gds $(VIEWS_DIR)/trancoso_tmu.lef $(VIEWS_NETLISTS) \
  $(VIEWS_SPEF_FILES) $(VIEWS_SDC_FILES) $(VIEWS_LIB_FILES)

VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(abspath $(VIEWS_DIR)) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

.PHONY: views views-check views-check-spoiled views-source

views: $(VIEWS_FILES)

# The views follow the final database by its path and time stamp, and never start the flow that
# writes it, so a change of the flow's scripts alone does not rebuild the ECO from here.
VIEWS_SOURCE = $(VIEWS_DIR)/source.txt

$(VIEWS_SOURCE): views-source
	@test -f $(VIEWS_ODB) -a -f $(VIEWS_GDS) || { echo "views: FAIL, no final database and GDS in $(VIEWS_RESULTS)"; exit 1; }
	@mkdir -p $(VIEWS_LOGS)
	@ls -l --time-style=full-iso $(VIEWS_ODB) $(VIEWS_GDS) | cmp -s - $@ \
	  || ls -l --time-style=full-iso $(VIEWS_ODB) $(VIEWS_GDS) > $@

# GDS
$(VIEWS_DIR)/trancoso_tmu.gds: $(VIEWS_SOURCE) scripts/views/gds.py
	VIEWS_GDS=$(VIEWS_GDS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(PYTHON_EXE) scripts/views/gds.py > $(VIEWS_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/gds.log; exit 1; }

# LEF
$(VIEWS_DIR)/trancoso_tmu.lef: $(VIEWS_SOURCE) scripts/views/abstract.tcl
	$(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/abstract.log; exit 1; }

# netlists
$(VIEWS_NETLISTS) &: $(VIEWS_SOURCE) scripts/views/netlist.tcl
	$(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/netlist.log; exit 1; }

# SPEF
$(VIEWS_SPEF_FILES) &: $(VIEWS_SOURCE) scripts/views/parasitics.tcl
	$(VIEWS_ENV) VIEWS_SPEF_CORNERS="$(VIEWS_SPEF_CORNERS)" RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(VIEWS_OPENROAD) scripts/views/parasitics.tcl > $(VIEWS_LOGS)/parasitics.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/parasitics.log; exit 1; }

# SDC by grade and mode
# The port delays of the mode's SDC count from the mean clock arrival, which is measured here at the
# slow corner.
$(VIEWS_DIR)/trancoso_tmu_%.sdc: constraints/%.sdc $(VIEWS_DIR)/trancoso_tmu_slow.spef scripts/views/constraints.tcl scripts/views/corner.tcl
	$(VIEWS_ENV) VIEWS_SDC_NAME=$* VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_GRADE="$(if $(findstring _133,$*),133 MHz grade,$(if $(filter shift,$*),both grades,120 MHz grade))" \
	  VIEWS_MODE_SDC=$(CURDIR)/$< VIEWS_CORNER=slow VIEWS_SPEF=$(abspath $(VIEWS_DIR))/trancoso_tmu_slow.spef \
	  $(VIEWS_OPENROAD) scripts/views/constraints.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }
	! grep -n -E '^\s*(source|read_sdc|include)\b|^[^#]*/opt/' $@

# Liberty by mode and corner
# Each corner gets a session of its own, since with several corners loaded OpenSTA writes the fast
# model with the slow corner's delays. The session reads the mode's SDC back, and any warning fails it
# but the one for cfg_clk, whose master clock has no path to it inside the block.
$(VIEWS_LIB_FILES) &: $(VIEWS_LIB_SDC_FILES) $(VIEWS_SPEF_FILES) scripts/views/timing_model.tcl scripts/views/corner.tcl
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_LIB_CORNERS); do \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SPEF=$(abspath $(VIEWS_DIR))/trancoso_tmu_$$corner.spef \
	      $(VIEWS_OPENROAD) scripts/views/timing_model.tcl > $(VIEWS_LOGS)/lib_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(VIEWS_LOGS)/lib_$${mode}_$$corner.log; exit 1; }; \
	    ! grep -v STA-1062 $(VIEWS_LOGS)/lib_$${mode}_$$corner.log | grep -E '^\[(WARNING|ERROR)' || exit 1; \
	  done; \
	done

# consistency
# Ports, LEF geometry, GDS layers, SDC and SPEF first, then the slack at a few ports of each mode on
# the block and on one copy of its views, at each corner of the models. Every part runs even when an
# earlier one fails.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_PS ?= 5
VIEWS_PROBES_func = s_pix_tdata[0] s_pix_tvalid s_cfg_wdata[0] s_cfg_awvalid m_pix_tdata[0] m_rec_tvalid s_cfg_rdata[0] s_cfg_awready
VIEWS_PROBES_shift = scan_in[0] scan_in[7] s_cfg_wdata[0] scan_out[0] scan_out[7] s_cfg_rdata[0]
VIEWS_CHECK_ARGS = --views $(VIEWS_DIR) --modes $(VIEWS_MODES) --sdcs $(VIEWS_GRADE_SDCS) --lib-corners $(VIEWS_LIB_CORNERS) \
  --spef-corners $(VIEWS_SPEF_NAMES)

VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_LEF=$(abspath $(VIEWS_DIR))/trancoso_tmu.lef \
  VIEWS_MODEL_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) \
  VIEWS_WRAPPER=$(abspath $(VIEWS_CHECK_DIR))/wrapper.v \
  VIEWS_PROBES_func="$(VIEWS_PROBES_func)" VIEWS_PROBES_shift="$(VIEWS_PROBES_shift)"

views-check: views
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/views/check_views.py $(VIEWS_CHECK_ARGS) --wrapper $(VIEWS_CHECK_DIR)/wrapper.v || status=1; \
	for sdc in $(VIEWS_GRADE_SDCS); do \
	  for corner in $(VIEWS_LIB_CORNERS); do \
	    for side in block model; do \
	      log=$(VIEWS_CHECK_DIR)/$${side}_$${sdc}_$$corner.log; \
	      $(VIEWS_CHECK_ENV) VIEWS_SIDE=$$side VIEWS_SDC_NAME=$$sdc VIEWS_MODE=$${sdc%%_*} VIEWS_CORNER=$$corner \
	        VIEWS_SPEF=$(abspath $(VIEWS_DIR))/trancoso_tmu_$$corner.spef \
	        $(VIEWS_OPENROAD) scripts/views/check_timing.tcl > $$log 2>&1 \
	        || { echo "FAIL timing session $$side $$sdc $$corner, see $$log"; status=1; }; \
	    done; \
	  done; \
	done; \
	$(PYTHON_EXE) scripts/views/check_views.py --timing --views $(VIEWS_DIR) --check-dir $(VIEWS_CHECK_DIR) \
	  --tolerance-ps $(VIEWS_CHECK_PS) || status=1; \
	exit $$status

# spoiled inputs
# The check must fail on a copy of the LEF without one pin, and on a copy of the func slow model
# whose setup time at s_pix_tdata[0] is 50 ps longer, timed with the grade's SDC.
VIEWS_SPOILED = $(VIEWS_DIR)/spoiled$(GRADE_SUFFIX)

# views_expect_failure LOG PATTERN: the last command failed and its log holds the pattern
views_expect_failure = status=$$?; test $$status -ne 0 && grep -q $(2) $(1) \
  && echo "fails as expected: $$(grep -m1 $(2) $(1))" || { echo "did not fail as expected, see $(1)"; exit 1; }

views-check-spoiled: views
	rm -rf $(VIEWS_SPOILED)
	mkdir -p $(VIEWS_SPOILED)

	awk '/^  PIN s_pix_tdata\[5\]$$/ { skip = 1 } !skip { print } /^  END s_pix_tdata\[5\]$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/trancoso_tmu.lef > $(VIEWS_SPOILED)/trancoso_tmu.lef
	PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/views/check_views.py $(VIEWS_CHECK_ARGS) --lef $(VIEWS_SPOILED)/trancoso_tmu.lef \
	  --wrapper $(VIEWS_SPOILED)/wrapper.v > $(VIEWS_SPOILED)/pins.log 2>&1; \
	  $(call views_expect_failure,$(VIEWS_SPOILED)/pins.log,"FAIL lef_pins: .*not in the LEF: s_pix_tdata.5.")

	cp $(VIEWS_DIR)/trancoso_tmu_func_slow_min.lib $(VIEWS_SPOILED)/
	awk -F '"' -v OFS='"' '/pin\("s_pix_tdata\[0\]"\)/ { port = 1 } port && /setup_rising/ { setup = 1 } \
	  setup && /values\(/ { $$2 = sprintf("%.5f", $$2 + 0.05); if (++changed == 2) setup = port = 0 } { print }' \
	  $(VIEWS_DIR)/trancoso_tmu_func_slow.lib > $(VIEWS_SPOILED)/trancoso_tmu_func_slow.lib
	! cmp -s $(VIEWS_DIR)/trancoso_tmu_func_slow.lib $(VIEWS_SPOILED)/trancoso_tmu_func_slow.lib
	for side in block model; do \
	  $(VIEWS_CHECK_ENV) VIEWS_MODEL_DIR=$(abspath $(VIEWS_SPOILED)) VIEWS_CHECK_DIR=$(abspath $(VIEWS_SPOILED)) \
	    VIEWS_WRAPPER=$(abspath $(VIEWS_SPOILED))/wrapper.v VIEWS_SIDE=$$side VIEWS_MODE=func VIEWS_SDC_NAME=func$(GRADE_SUFFIX) VIEWS_CORNER=slow \
	    VIEWS_SPEF=$(abspath $(VIEWS_DIR))/trancoso_tmu_slow.spef VIEWS_PROBES_func="s_pix_tdata[0]" \
	    $(VIEWS_OPENROAD) scripts/views/check_timing.tcl > $(VIEWS_SPOILED)/$${side}_func$(GRADE_SUFFIX)_slow.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) scripts/views/check_views.py --timing --views $(VIEWS_DIR) --check-dir $(VIEWS_SPOILED) \
	  --tolerance-ps $(VIEWS_CHECK_PS) > $(VIEWS_SPOILED)/timing.log 2>&1; \
	  $(call views_expect_failure,$(VIEWS_SPOILED)/timing.log,"FAIL timing func$(GRADE_SUFFIX)_slow s_pix_tdata.0. setup")
	@echo "views-check failed on both spoiled inputs at the $(GRADE) MHz grade, as it must"
