# Constraints of each speed grade: written from their sources, and their reset release bounds

PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

.PHONY: sdc sdc-check sdc-check-spoiled reset-bounds reset-bounds-synth reset-bounds-spoiled

sdc:
	$(PYTHON_EXE) constraints/write_sdc.py

sdc-check:
	$(PYTHON_EXE) constraints/write_sdc.py --check

# A copy of the written files with the 133 MHz period set back to 8.333 ns must differ from its source.
SDC_SPOILED = build/spoiled/sdc

sdc-check-spoiled:
	rm -rf $(SDC_SPOILED)
	mkdir -p $(SDC_SPOILED)/constraints
	cp constraints/func.sdc constraints/flow_133.sdc $(SDC_SPOILED)/constraints/
	cp design_133.json $(SDC_SPOILED)/
	sed 's/^set clk_period 7\.5$$/set clk_period 8.333/' constraints/func_133.sdc > $(SDC_SPOILED)/constraints/func_133.sdc
	! cmp -s constraints/func_133.sdc $(SDC_SPOILED)/constraints/func_133.sdc
	$(PYTHON_EXE) constraints/write_sdc.py --check --root $(SDC_SPOILED) > $(SDC_SPOILED)/check.log 2>&1; \
	status=$$?; cat $(SDC_SPOILED)/check.log; \
	test $$status -ne 0 && grep -qx 'FAIL: differs from its source: constraints/func_133.sdc' $(SDC_SPOILED)/check.log \
	  && echo "sdc-check fails as expected on a 133 MHz file with the 120 MHz period" \
	  || { echo "sdc-check did not fail as expected"; exit 1; }

# reset release bounds
# Each functional SDC with the design description of its grade, on the final netlist. CI runs the
# same on the synthesized netlist (reset-bounds-synth).
RESET_NETLIST ?= $(or $(FINAL_RESULTS),build/flow/results/ihp-sg13g2/trancoso_tmu/eco)/6_final.v
RESET_SYNTH_NETLIST = $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/trancoso_tmu/base)/1_2_yosys.v
RESET_CHECKS = design.json:constraints/func.sdc design_133.json:constraints/func_133.sdc
RESET_DIR = build/reset-bounds
RESET_OPENROAD = openroad -no_init -threads 2 -exit

# reset_bounds DESIGN,SDC,LOG: one session, its log kept
reset_bounds = RESET_DESIGN=$(1) RESET_SDC=$(2) RESET_NETLIST=$(RESET_NETLIST) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(RESET_OPENROAD) scripts/check_reset_bounds.tcl > $(3) 2>&1

reset-bounds:
	@test -f $(RESET_NETLIST) || { echo "FAIL reset-bounds: no netlist $(RESET_NETLIST)"; exit 1; }
	mkdir -p $(RESET_DIR)
	@echo "reset-bounds: netlist $(RESET_NETLIST)"
	status=0; \
	for check in $(RESET_CHECKS); do \
	  design=$${check%%:*}; sdc=$${check#*:}; log=$(RESET_DIR)/$$(basename $$sdc .sdc).log; \
	  $(call reset_bounds,$$design,$$sdc,$$log) || status=1; \
	  grep 'reset-bounds' $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

reset-bounds-synth: place
	$(MAKE) --no-print-directory reset-bounds RESET_NETLIST=$(RESET_SYNTH_NETLIST) RESET_DIR=$(RESET_DIR)/synth

# The 133 MHz SDC with its bounds written as the 120 MHz numbers must fail on both resets.
RESET_SPOILED = build/spoiled/reset-bounds

reset-bounds-spoiled:
	@test -f $(RESET_NETLIST) || { echo "FAIL reset-bounds-spoiled: no netlist $(RESET_NETLIST)"; exit 1; }
	rm -rf $(RESET_SPOILED)
	mkdir -p $(RESET_SPOILED)
	sed -e 's/^set_max_delay \[get_property \[get_clocks clk\] period\] /set_max_delay 8.333 /' \
	  -e 's/^set_max_delay \[expr {2 \* \[get_property \[get_clocks clk\] period\]}\] /set_max_delay 16.666 /' \
	  constraints/func_133.sdc > $(RESET_SPOILED)/func_133.sdc
	test $$(grep -c -E '^set_max_delay (8\.333|16\.666) ' $(RESET_SPOILED)/func_133.sdc) -eq 2
	$(call reset_bounds,design_133.json,$(RESET_SPOILED)/func_133.sdc,$(RESET_SPOILED)/check.log); \
	status=$$?; grep 'reset-bounds' $(RESET_SPOILED)/check.log; \
	test $$status -ne 0 \
	  && grep -q '^FAIL reset-bounds: rst_n bound 8\.333 ns is not the period; clocks cfg_clk, clk, shortest period 7\.500 ns$$' $(RESET_SPOILED)/check.log \
	  && grep -q '^FAIL reset-bounds: cfg_rst_n bound 16\.666 ns is not the period; clocks cfg_clk, shortest period 15\.000 ns$$' $(RESET_SPOILED)/check.log \
	  && echo "reset-bounds fails as expected on 120 MHz bounds in the 133 MHz SDC" \
	  || { echo "reset-bounds did not fail as expected, see $(RESET_SPOILED)/check.log"; exit 1; }
