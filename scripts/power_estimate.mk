# Workload power estimate of a database at the typical corner

POWER_ODB ?=
POWER_OUT ?= $(CURDIR)/build/power-estimate/run
POWER_SPEF ?=
POWER_CORES ?= 4
POWER_ENV = POWER_CORES=$(POWER_CORES) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(or $(PDK_ROOT),/opt/pdk)
POWER_SPOILED = $(POWER_OUT)/spoiled

.PHONY: power-estimate power-estimate-spoiled

power-estimate:
	@test -n "$(POWER_ODB)" || { echo "POWER FAIL set POWER_ODB to a database"; exit 1; }
	$(POWER_ENV) scripts/power_estimate/power_estimate.sh $(POWER_ODB) $(POWER_OUT) $(POWER_SPEF)

# The estimate must fail twice on the inputs of a finished run: on its activity with every net that
# reaches a clock pin taken out, for the clock pins' coverage, and on its netlist with every
# sg13g2_nand2_1 turned into sg13g2_nor2_1, because the workload no longer passes.
power-estimate-spoiled:
	@test -n "$(POWER_ODB)" || { echo "POWER FAIL set POWER_ODB to the database of the run in POWER_OUT"; exit 1; }
	@test -f $(POWER_OUT)/net_activity.tsv -a -s $(POWER_OUT)/clock_nets.txt -a -s $(POWER_OUT)/netlist.v \
	  || { echo "POWER FAIL no finished run in $(POWER_OUT), run make power-estimate first"; exit 1; }
	mkdir -p $(POWER_SPOILED)

	awk -F '\t' 'NR == FNR { clock[$$1] = 1; next } !($$1 in clock)' \
	  $(POWER_OUT)/clock_nets.txt $(POWER_OUT)/net_activity.tsv > $(POWER_SPOILED)/net_activity.tsv
	if $(POWER_ENV) POWER_ACTIVITY=$(POWER_SPOILED)/net_activity.tsv scripts/power_estimate/power_estimate.sh \
	  $(POWER_ODB) $(POWER_SPOILED)/activity $(POWER_SPEF) > $(POWER_SPOILED)/activity.log 2>&1; then \
	  cat $(POWER_SPOILED)/activity.log; echo "POWER FAIL the estimate passed without clock activity"; exit 1; \
	fi
	cat $(POWER_SPOILED)/activity.log
	grep -q '^POWER FAIL coverage under 95%.*clock pins 0\.00%' $(POWER_SPOILED)/activity/power.log \
	  || { echo "POWER FAIL the estimate failed, but not for the clock pins' coverage"; exit 1; }

	sed 's/^\( *\)sg13g2_nand2_1 /\1sg13g2_nor2_1 /' $(POWER_OUT)/netlist.v > $(POWER_SPOILED)/broken.v
	if $(POWER_ENV) POWER_VERILOG=$(POWER_SPOILED)/broken.v scripts/power_estimate/power_estimate.sh \
	  $(POWER_ODB) $(POWER_SPOILED)/bench $(POWER_SPEF) > $(POWER_SPOILED)/bench.log 2>&1; then \
	  cat $(POWER_SPOILED)/bench.log; echo "POWER FAIL the estimate passed on a broken netlist"; exit 1; \
	fi
	cat $(POWER_SPOILED)/bench.log
	grep -q '^POWER FAIL the workload run' $(POWER_SPOILED)/bench.log \
	  || { echo "POWER FAIL the estimate failed on the broken netlist, but not in the workload run"; exit 1; }
	@echo "power-estimate failed without clock activity and on a broken netlist, as it must"
