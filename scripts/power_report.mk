# Power breakdown by cell class, unit and clock gate

# The grade's whole sign-off run gives the table, activity and netlist.
POWER_SIGNOFF ?= $(SIGNOFF_DIR)
POWER_TABLE ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_REPORT ?= build/power-report$(GRADE_SUFFIX)/power.rst
POWER_TITLE ?= Power breakdown, $(GRADE) MHz grade
POWER_RUN ?=
POWER_SPOILED = build/spoiled/power-report$(GRADE_SUFFIX)
PYTHON_EXE ?= python3
POWER_BREAKDOWN = $(PYTHON_EXE) scripts/power_breakdown.py

.PHONY: power-report power-report-spoiled

power-report:
	$(POWER_BREAKDOWN) --table $(POWER_TABLE) --activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) \
	  --output $(POWER_REPORT) --title "$(POWER_TITLE)" $(if $(POWER_RUN),--run "$(POWER_RUN)")

# power_spoiled CASE,TABLE,ACTIVITY,NETLIST,MESSAGE: the generator fails on the case with the message
power_spoiled = $(POWER_BREAKDOWN) --table $(2) --activity $(3) --netlist $(4) --output $(POWER_SPOILED)/$(1).rst \
	  > $(POWER_SPOILED)/$(1).log 2>&1; status=$$?; \
	if test $$status -ne 0 && test ! -e $(POWER_SPOILED)/$(1).rst && grep -q "$(5)" $(POWER_SPOILED)/$(1).log; then \
	  echo "$(1): fails as expected: $$(cat $(POWER_SPOILED)/$(1).log)"; \
	else \
	  echo "$(1): did not fail as expected, see $(POWER_SPOILED)/$(1).log"; exit 1; \
	fi

# Each case spoils one copy of the real inputs, so the target fails when they are missing.
power-report-spoiled:
	rm -rf $(POWER_SPOILED)
	mkdir -p $(POWER_SPOILED)
	test -s $(POWER_TABLE) && test -s $(POWER_ACTIVITY) && test -s $(POWER_NETLIST)

# row with its total cut off
	awk 'NR == 2 { sub(/\t[^\t]*$$/, "") } { print }' $(POWER_TABLE) > $(POWER_SPOILED)/short_row.tsv
	$(call power_spoiled,short_row,$(POWER_SPOILED)/short_row.tsv,$(POWER_ACTIVITY),$(POWER_NETLIST),line 2: unparsed line)

# leakage column renamed
	sed '1s/\tleakage_w\t/\tleakage\t/' $(POWER_TABLE) > $(POWER_SPOILED)/no_leakage.tsv
	$(call power_spoiled,no_leakage,$(POWER_SPOILED)/no_leakage.tsv,$(POWER_ACTIVITY),$(POWER_NETLIST),missing column leakage_w)

# first register with its total doubled
	awk 'BEGIN { FS = OFS = "\t" } !done && $$2 ~ /sdfrbpq/ { $$6 = 2 * $$6; done = 1 } { print }' $(POWER_TABLE) \
	  > $(POWER_SPOILED)/total.tsv
	$(call power_spoiled,total,$(POWER_SPOILED)/total.tsv,$(POWER_ACTIVITY),$(POWER_NETLIST),does not add up)

# first clock gate left out of the table
	awk -F '\t' '!done && $$2 ~ /slgcp/ { done = 1; next } { print }' $(POWER_TABLE) > $(POWER_SPOILED)/missing.tsv
	$(call power_spoiled,missing,$(POWER_SPOILED)/missing.tsv,$(POWER_ACTIVITY),$(POWER_NETLIST),1 instance(s) in the netlist but not in the power table)

# buffer that the netlist does not have
	{ cat $(POWER_TABLE); printf 'u_framing/spoiled_buffer\tsg13g2_buf_1\t1e-6\t1e-6\t0\t2e-6\n'; } > $(POWER_SPOILED)/extra.tsv
	$(call power_spoiled,extra,$(POWER_SPOILED)/extra.tsv,$(POWER_ACTIVITY),$(POWER_NETLIST),1 instance(s) in the power table but not in the netlist)

# a master that no class takes, in the table and the netlist alike
	sed 's/\bsg13g2_xor2_1\b/sg13g2_spoiled_1/' $(POWER_TABLE) > $(POWER_SPOILED)/unknown_cell.tsv
	sed 's/\bsg13g2_xor2_1\b/sg13g2_spoiled_1/' $(POWER_NETLIST) > $(POWER_SPOILED)/unknown_cell.v
	$(call power_spoiled,unknown_cell,$(POWER_SPOILED)/unknown_cell.tsv,$(POWER_ACTIVITY),$(POWER_SPOILED)/unknown_cell.v,cannot classify cell sg13g2_spoiled_1)

# activity line without its duty
	sed '3s/ [^ ]*}$$/}/' $(POWER_ACTIVITY) > $(POWER_SPOILED)/activity.tcl
	$(call power_spoiled,activity,$(POWER_TABLE),$(POWER_SPOILED)/activity.tcl,$(POWER_NETLIST),line 3: unparsed line)

# netlist missing
	$(call power_spoiled,no_netlist,$(POWER_TABLE),$(POWER_ACTIVITY),$(POWER_SPOILED)/absent.v,cannot read the netlist)
