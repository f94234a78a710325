# cfg_rst_n swept across the bus handshake on the routed netlist with extracted delays, run from the
# project root

GATE_RESET_ODB ?= build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb
# The base variant keeps no SDC beside its final database, so the routed one stands in there.
GATE_RESET_SDC ?= $(firstword $(wildcard $(basename $(GATE_RESET_ODB)).sdc $(dir $(GATE_RESET_ODB))5_route.sdc) \
  $(basename $(GATE_RESET_ODB)).sdc)
GATE_RESET_DIR ?= build/gate_reset
GATE_RESET_CORNERS ?= slow fast
GATE_RESET_CASES ?= var_seed threshold read
GATE_RESET_PERIOD ?= 8.333
GATE_RESET_PLUSARGS ?=
GATE_RESET_TIMEOUT ?= 3600
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

# the capacitance factors of sign-off on the kit's nominal extraction rules
GATE_RESET_SPEF_CORNERS = slow 1.12 fast 0.88

GATE_RESET_WORK = $(abspath $(GATE_RESET_DIR))
GATE_RESET_LOGS = $(GATE_RESET_WORK)/logs
GATE_RESET_SCRIPTS = $(CURDIR)/scripts/gate_reset
GATE_RESET_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_RESET_OPENROAD = openroad -no_init -threads 2 -exit
GATE_RESET_FIRST = $(firstword $(GATE_RESET_CORNERS))

.PHONY: gate-reset

gate-reset:
	@test -f $(GATE_RESET_ODB) || { echo "gate-reset: FAIL, no database $(GATE_RESET_ODB)"; exit 1; }
	@test -f $(GATE_RESET_SDC) || { echo "gate-reset: FAIL, no constraints $(GATE_RESET_SDC)"; exit 1; }
	@test -n "$(GATE_RESET_CORNERS)" -a -n "$(GATE_RESET_CASES)" || { echo "gate-reset: FAIL, no corner or case"; exit 1; }
	rm -rf $(GATE_RESET_WORK)
	mkdir -p $(GATE_RESET_LOGS)

# parasitics, extracted as for the hand-off views
	VIEWS_ODB=$(abspath $(GATE_RESET_ODB)) VIEWS_DIR=$(GATE_RESET_WORK) VIEWS_SPEF_CORNERS="$(GATE_RESET_SPEF_CORNERS)" \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(GATE_RESET_OPENROAD) scripts/views/parasitics.tcl > $(GATE_RESET_LOGS)/parasitics.log 2>&1 \
	  || { tail -5 $(GATE_RESET_LOGS)/parasitics.log; echo "gate-reset: FAIL, extraction"; exit 1; }

# netlist and SDF of each corner
	for corner in $(GATE_RESET_CORNERS); do \
	  VIEWS_ODB=$(abspath $(GATE_RESET_ODB)) VIEWS_CORNER=$$corner VIEWS_SPEF=$(GATE_RESET_WORK)/trancoso_tmu_$$corner.spef \
	    FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) GATE_RESET_SDC=$(abspath $(GATE_RESET_SDC)) GATE_RESET_DIR=$(GATE_RESET_WORK) \
	    GATE_RESET_VIEWS_SCRIPTS=$(CURDIR)/scripts/views \
	    $(GATE_RESET_OPENROAD) $(GATE_RESET_SCRIPTS)/timing.tcl > $(GATE_RESET_LOGS)/timing_$$corner.log 2>&1 \
	    || { tail -5 $(GATE_RESET_LOGS)/timing_$$corner.log; echo "gate-reset: FAIL, timing session at $$corner"; exit 1; }; \
	  cmp -s $(GATE_RESET_WORK)/trancoso_tmu_$(GATE_RESET_FIRST).v $(GATE_RESET_WORK)/trancoso_tmu_$$corner.v \
	    && cmp -s $(GATE_RESET_WORK)/annotated_cells_$(GATE_RESET_FIRST).txt $(GATE_RESET_WORK)/annotated_cells_$$corner.txt \
	    || { echo "gate-reset: FAIL, the $$corner session wrote another netlist"; exit 1; }; \
	done
	$(PYTHON_EXE) $(GATE_RESET_SCRIPTS)/prepare.py --netlist $(GATE_RESET_WORK)/trancoso_tmu_$(GATE_RESET_FIRST).v \
	  --annotated $(GATE_RESET_WORK)/annotated_cells_$(GATE_RESET_FIRST).txt \
	  --sdf $(foreach corner,$(GATE_RESET_CORNERS),$(GATE_RESET_WORK)/trancoso_tmu_$(corner).sdf $(GATE_RESET_WORK)/sweep_$(corner).sdf) \
	  --netlist-output $(GATE_RESET_WORK)/netlist.v --probes $(GATE_RESET_WORK)/probes.svh

# The kit's cell models round every delay to 10 ps, half a sweep step, so a copy with 1 ps
# precision is compiled.
	sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' $(GATE_RESET_CELLS)/sg13g2_stdcell.v > $(GATE_RESET_WORK)/cells.v
	! grep -q '^`timescale 1ns/10ps' $(GATE_RESET_WORK)/cells.v

# Icarus does not run the timing checks of the kit's cells. It ties their delayed inputs to the
# real ones and never toggles a notifier, so a flop whose input changes inside its setup or hold
# window takes the value present at its clock edge instead of X. We leave it so, because in silicon
# such a flop settles to 0 or 1, and the sweep moves the reset across that window in 20 ps steps to
# meet both values of every flop in each combination that the skew allows. Metastability itself is
# not modelled. Icarus prints a line for each unsupported check and conditional path, and those
# lines stay in the compile log. The interconnect delays of the netlist are chosen by corner here.
	index=0; for corner in $(GATE_RESET_CORNERS); do \
	  iverilog -g2012 -gspecify -s tmu_gate_reset_tb -DGATE_RESET_CORNER_$$index -I $(GATE_RESET_WORK) \
	    -o $(GATE_RESET_WORK)/sweep_$$corner.vvp $(GATE_RESET_WORK)/cells.v $(GATE_RESET_CELLS)/sg13g2_udp.v \
	    $(GATE_RESET_SCRIPTS)/sram_stubs.v $(GATE_RESET_WORK)/netlist.v tb/tmu_gate_reset_tb.sv \
	    > $(GATE_RESET_LOGS)/compile_$$corner.log 2>&1 \
	    || { grep -v 'sorry: ifnone\|Timing checks are not supported' $(GATE_RESET_LOGS)/compile_$$corner.log | tail -20; \
	         echo "gate-reset: FAIL, compile error at $$corner"; exit 1; }; \
	  index=$$((index + 1)); \
	done

# sweeps
	for corner in $(GATE_RESET_CORNERS); do \
	  for case in $(GATE_RESET_CASES); do \
	    start=$$(date +%s); \
	    timeout $(GATE_RESET_TIMEOUT) vvp -n $(GATE_RESET_WORK)/sweep_$$corner.vvp +sdf=$(GATE_RESET_WORK)/sweep_$$corner.sdf \
	      +case=$$case +period=$(GATE_RESET_PERIOD) $(GATE_RESET_PLUSARGS) > $(GATE_RESET_LOGS)/sweep_$${corner}_$$case.log 2>&1 \
	      || echo "GATE RESET ERROR: vvp exit $$?" >> $(GATE_RESET_LOGS)/sweep_$${corner}_$$case.log; \
	    echo "gate-reset: $$corner $$case took $$(( $$(date +%s) - start )) s"; \
	  done; \
	done
	$(PYTHON_EXE) $(GATE_RESET_SCRIPTS)/summary.py --logs $(GATE_RESET_LOGS) --corners $(GATE_RESET_CORNERS) \
	  --cases $(GATE_RESET_CASES) > $(GATE_RESET_WORK)/summary.txt; \
	  status=$$?; cat $(GATE_RESET_WORK)/summary.txt; exit $$status
