# Four-state reset check of the final netlist in Icarus Verilog, run from the project root

XSTATE_MK := $(lastword $(MAKEFILE_LIST))
XSTATE_RESULTS = $(or $(FINAL_RESULTS),$(CURDIR)/build/flow/results/ihp-sg13g2/trancoso_tmu/eco)
XSTATE_NETLIST = $(or $(NETLIST),$(XSTATE_RESULTS)/6_final.v)
XSTATE_DB ?= $(XSTATE_RESULTS)/6_final.odb
XSTATE_DIR ?= $(CURDIR)/build/netsim-x
XSTATE_SCRIPTS = $(CURDIR)/scripts/xstate
XSTATE_FLOP_DELAY ?= 0.1
XSTATE_TIMEOUT ?= 1800
XSTATE_SPOIL_PORT ?= m_rec_tvalid

PDK_ROOT ?= /opt/pdk
XSTATE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XSTATE_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's SRAM models are used in their functional form, so the run needs no bench package.
XSTATE_SRAM_MODELS = \
  $(XSTATE_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XSTATE_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(XSTATE_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(XSTATE_SRAMS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(XSTATE_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(XSTATE_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: xstate-sim xstate-sim-spoiled xstate-netlist

xstate-sim:
	@test -f $(XSTATE_NETLIST) || { echo "xstate-sim: FAIL, no netlist $(XSTATE_NETLIST)"; exit 1; }
	mkdir -p $(XSTATE_DIR)
	tclsh $(XSTATE_SCRIPTS)/cell_models.tcl $(XSTATE_CELLS)/sg13g2_stdcell.v $(XSTATE_DIR)/cells.v $(XSTATE_FLOP_DELAY)
	tclsh $(XSTATE_SCRIPTS)/prepare_netlist.tcl $(XSTATE_NETLIST) $(XSTATE_DIR)/netlist.v $(XSTATE_DIR)/macro_pins.svh

# Icarus prints a "sorry" line for every conditional timing path of the kit's cells. Timing paths
# are not used here, so those lines stay in the log only.
	iverilog -g2012 -DFUNCTIONAL -s xstate_tb -I $(XSTATE_DIR) -o $(XSTATE_DIR)/xstate.vvp \
	  $(XSTATE_DIR)/cells.v $(XSTATE_CELLS)/sg13g2_udp.v $(XSTATE_SRAM_MODELS) \
	  $(XSTATE_DIR)/netlist.v $(XSTATE_SCRIPTS)/xstate_tb.sv > $(XSTATE_DIR)/compile.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(XSTATE_DIR)/compile.log; echo "xstate-sim: FAIL, compile error"; exit 1; }
	@grep -v 'sorry: ifnone' $(XSTATE_DIR)/compile.log || true

	@echo "xstate-sim: netlist $(XSTATE_NETLIST)"
	timeout $(XSTATE_TIMEOUT) vvp -n $(XSTATE_DIR)/xstate.vvp > $(XSTATE_DIR)/run.log 2>&1; \
	  status=$$?; cat $(XSTATE_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XSTATE PASS' $(XSTATE_DIR)/run.log || grep -q 'XSTATE FAIL' $(XSTATE_DIR)/run.log; then \
	    echo "xstate-sim: FAIL (vvp exit $$status)"; exit 1; \
	  fi

# The same check on a copy of the netlist in which the flop behind XSTATE_SPOIL_PORT is never reset
# and holds its unknown start state. This target passes only when the check fails on that port.
xstate-sim-spoiled:
	@test -f $(XSTATE_NETLIST) || { echo "xstate-sim-spoiled: FAIL, no netlist $(XSTATE_NETLIST)"; exit 1; }
	mkdir -p $(XSTATE_DIR)/spoiled
	tclsh $(XSTATE_SCRIPTS)/spoil_netlist.tcl $(XSTATE_NETLIST) $(XSTATE_SPOIL_PORT) $(XSTATE_DIR)/spoiled/spoiled.v
	@if $(MAKE) --no-print-directory -f $(XSTATE_MK) xstate-sim NETLIST=$(XSTATE_DIR)/spoiled/spoiled.v \
	    XSTATE_DIR=$(XSTATE_DIR)/spoiled; then \
	  echo "xstate-sim-spoiled: FAIL, the check passed on the spoiled netlist"; exit 1; \
	fi
	@grep -q '^XSTATE FAIL edge .*: $(XSTATE_SPOIL_PORT) is x' $(XSTATE_DIR)/spoiled/run.log || \
	  { echo "xstate-sim-spoiled: FAIL, the check did not report $(XSTATE_SPOIL_PORT) as unknown"; exit 1; }
	@echo "xstate-sim-spoiled: PASS, the check failed on the spoiled netlist and named $(XSTATE_SPOIL_PORT)"

# netlist of a placed or routed database, for runs before the final netlist exists
xstate-netlist:
	mkdir -p $(XSTATE_DIR)
	XSTATE_DB=$(XSTATE_DB) XSTATE_OUTPUT=$(XSTATE_DIR)/$(basename $(notdir $(XSTATE_DB))).v \
	  openroad -no_init -exit -threads 4 $(XSTATE_SCRIPTS)/write_netlist.tcl
