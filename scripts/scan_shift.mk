# Netlist simulations: scan shift and the workload's latency figures

PDK_ROOT ?= /opt/pdk
NETLIST ?= $(or $(FINAL_RESULTS),$(CURDIR)/build/flow/results/ihp-sg13g2/trancoso_tmu/eco)/6_final.v
NETSIM_WORK = $(CURDIR)/build/netsim-scan
NETSIM_CORES ?= 4
NETSIM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
NETSIM_LIMITS = $(CURDIR)/signoff/trancoso_tmu.limits.toml
NETSIM_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(CURDIR)/flow/config.mk)
NETSIM_ENV = NETSIM_LIBERTY=$(NETSIM_LIBERTY) NETSIM_LIMITS=$(NETSIM_LIMITS) NETSIM_CORES=$(NETSIM_CORES) \
  SCAN_CHAINS=$(NETSIM_CHAINS)
NETSIM_SPOILED = $(NETSIM_WORK)/spoiled

.PHONY: scan-shift scan-shift-spoiled netlist-latency netlist-latency-spoiled netsim-netlist

# scan shift
scan-shift:
	$(NETSIM_ENV) scripts/scan_shift/scan_shift.sh $(NETLIST) $(NETSIM_WORK)/scan

# The check must fail on a copy with one SCD rewired, which the trace finds, and on one with a flop's
# clock tied low, which only the shift finds.
scan-shift-spoiled:
	mkdir -p $(NETSIM_SPOILED)
	for fault in scd clock; do \
	  python3 scripts/scan_shift/spoil_netlist.py --liberty $(NETSIM_LIBERTY) --netlist $(NETLIST) \
	    --top trancoso_tmu --chains $(NETSIM_CHAINS) --chain 3 --fault $$fault \
	    --out $(NETSIM_SPOILED)/$$fault.v || exit 1; \
	  if $(NETSIM_ENV) scripts/scan_shift/scan_shift.sh $(NETSIM_SPOILED)/$$fault.v $(NETSIM_SPOILED)/scan_$$fault; then \
	    echo "SCAN FAIL the check passed on $(NETSIM_SPOILED)/$$fault.v"; exit 1; \
	  fi; \
	  grep -h '^SCAN FAIL chain 3' $(NETSIM_SPOILED)/scan_$$fault/*.log \
	    || { echo "SCAN FAIL $$fault.v failed, but not on chain 3"; exit 1; }; \
	done
	@echo "scan-shift failed on both spoiled netlists, as it must"

# latency figures
netlist-latency:
	$(NETSIM_ENV) scripts/scan_shift/netlist_latency.sh $(NETLIST) $(NETSIM_WORK)/latency

# The check must fail on copies of the last workload log with one figure out of its limit or missing.
netlist-latency-spoiled:
	@test -f $(NETSIM_WORK)/latency/workload.log \
	  || { echo "LATENCY FAIL no $(NETSIM_WORK)/latency/workload.log, run make netlist-latency first"; exit 1; }
	mkdir -p $(NETSIM_SPOILED)
	sed 's/^FIGURE compare_start_cycles .*/FIGURE compare_start_cycles 113/' \
	  $(NETSIM_WORK)/latency/workload.log > $(NETSIM_SPOILED)/compare_start.log
	sed 's/^FIGURE cell_interval_cycles .*/FIGURE cell_interval_cycles 513/' \
	  $(NETSIM_WORK)/latency/workload.log > $(NETSIM_SPOILED)/cell_interval.log
	sed '/^FIGURE template_write_cycles/d' $(NETSIM_WORK)/latency/workload.log > $(NETSIM_SPOILED)/template_write.log
	for log in compare_start cell_interval template_write; do \
	  if python3 scripts/scan_shift/latency_figures.py --limits $(NETSIM_LIMITS) --log $(NETSIM_SPOILED)/$$log.log; then \
	    echo "LATENCY FAIL the check passed on $(NETSIM_SPOILED)/$$log.log"; exit 1; \
	  fi; \
	done
	@echo "netlist-latency failed on all three spoiled logs, as it must"

# A netlist from a database, for runs before the final netlist exists (make netsim-netlist NETSIM_ODB=...)
netsim-netlist:
	@test -f "$(NETSIM_ODB)" || { echo "no database '$(NETSIM_ODB)'"; exit 1; }
	mkdir -p $(NETSIM_WORK)
	NETSIM_ODB=$(NETSIM_ODB) NETSIM_VERILOG=$(NETSIM_WORK)/$(basename $(notdir $(NETSIM_ODB))).v \
	  openroad -no_init -threads $(NETSIM_CORES) -exit scripts/scan_shift/write_netlist.tcl
