# Antenna ratios on the final GDS, with the wiring and gates inside the SRAMs

ANTENNA_DIR = build/antenna
ANTENNA_GDS ?= $(FINAL_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 4
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BAR = 220
PYTHON_EXE ?= python3

.PHONY: antenna-check antenna-check-spoiled

# The kit's deck lets a diode or a driver protect a gate at every metal once any metal joins them, so
# a gate whose driver is reached only through Metal4 passes with a long Metal3 stub. The run-time copy
# counts a diode or driver from the metal that joins it upward, and never relaxes the ratio for it.
# A cumulative metal ratio up to 220 against the rule's 200 is accepted.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4 || { rm -f $@; echo "antenna: FAIL, the kit's deck no longer takes the edits"; exit 1; }

# klayout reports a failed report write and goes on to exit 0, so its log is read for errors too.
antenna_run = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)).lyrdb -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 \
  && ! grep -q '^ERROR' $(3).log \
  || { grep -m 5 '^ERROR' $(3).log; tail -n 5 $(3).log; echo "antenna: FAIL, klayout stopped"; exit 1; }

antenna-check: $(ANTENNA_DIR)/strict.drc
	@test -f $(ANTENNA_GDS) || { echo "antenna: FAIL, no layout $(ANTENNA_GDS)"; exit 1; }
	$(call antenna_run,$(ANTENNA_GDS),trancoso_tmu,$(ANTENNA_DIR)/final)
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/final.lyrdb --stand $(ANTENNA_BAR) > $(ANTENNA_DIR)/final.txt; \
	  status=$$?; cat $(ANTENNA_DIR)/final.txt; exit $$status

# Four gates of 0.2 um2 (scripts/antenna_layout.py): 255 without a diode and 255 with a diode that only
# Metal2 joins must fail, 255 with a diode on its Metal1 must pass, and 210 must stand with a note.
ANTENNA_SPOILED = $(ANTENNA_DIR)/spoiled

antenna-check-spoiled: $(ANTENNA_DIR)/strict.drc
	rm -rf $(ANTENNA_SPOILED)
	mkdir -p $(ANTENNA_SPOILED)
	$(PYTHON_EXE) scripts/antenna_layout.py $(ANTENNA_SPOILED)/cases.gds
	$(call antenna_run,$(ANTENNA_SPOILED)/cases.gds,antenna_cases,$(ANTENNA_SPOILED)/cases)
	python3 scripts/antenna_report.py $(ANTENNA_SPOILED)/cases.lyrdb --stand $(ANTENNA_BAR) \
	  > $(ANTENNA_SPOILED)/cases.txt 2>&1; \
	status=$$?; cat $(ANTENNA_SPOILED)/cases.txt; \
	test $$status -ne 0 \
	  && grep -q '^FAIL antenna: gate at (1.000, 0.500) 255.0, over 200 from Metal1 on' $(ANTENNA_SPOILED)/cases.txt \
	  && grep -q '^FAIL antenna: gate at (201.000, 0.500) 255.0, over 200 from Metal1 on' $(ANTENNA_SPOILED)/cases.txt \
	  && grep -q '^note: gate at (301.000, 0.500) 210.0, over 200 from Metal1 on and within 220$$' $(ANTENNA_SPOILED)/cases.txt \
	  && ! grep -q '(101.000, ' $(ANTENNA_SPOILED)/cases.txt \
	  && grep -q '^FAIL antenna: 2 markers$$' $(ANTENNA_SPOILED)/cases.txt \
	  && echo "antenna-check fails as expected on the unprotected gates" \
	  || { echo "antenna-check did not fail as expected"; exit 1; }

# A diode on the net of every SRAM input and of every gate that an SRAM output drives
DIODES_ODB ?= $(FINAL_RESULTS)/6_final.odb

.PHONY: macro-diodes macro-diodes-spoiled

macro-diodes:
	@test -f $(DIODES_ODB) || { echo "macro-diodes: FAIL, no database $(DIODES_ODB)"; exit 1; }
	DIODES_ODB=$(DIODES_ODB) openroad -no_init -threads 1 -exit scripts/macro_diodes_report.tcl

# The placed database comes before the diodes, so every pin must be reported.
macro-diodes-spoiled:
	mkdir -p $(ANTENNA_SPOILED)
	DIODES_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -threads 1 -exit scripts/macro_diodes_report.tcl \
	  > $(ANTENNA_SPOILED)/macro_diodes.log 2>&1; \
	status=$$?; tail -n 4 $(ANTENNA_SPOILED)/macro_diodes.log; \
	test $$status -ne 0 \
	  && grep -q '^SRAM inputs: \([0-9]*\), \1 without a diode' $(ANTENNA_SPOILED)/macro_diodes.log \
	  && grep -q '^gates driven by SRAM outputs: \([0-9]*\), \1 without a diode' $(ANTENNA_SPOILED)/macro_diodes.log \
	  && ! grep -q '^PASS' $(ANTENNA_SPOILED)/macro_diodes.log \
	  && echo "macro-diodes fails as expected on the placed database" \
	  || { echo "macro-diodes did not fail as expected"; exit 1; }

# The final layout once more with every diode emptied, for what the diodes take off
.PHONY: antenna-without-diodes

antenna-without-diodes: $(ANTENNA_DIR)/strict.drc
	@test -f $(ANTENNA_GDS) || { echo "antenna: FAIL, no layout $(ANTENNA_GDS)"; exit 1; }
	$(PYTHON_EXE) scripts/antenna_strip.py $(ANTENNA_GDS) $(ANTENNA_DIR)/without_diodes.gds
	$(call antenna_run,$(ANTENNA_DIR)/without_diodes.gds,trancoso_tmu,$(ANTENNA_DIR)/without_diodes)
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/without_diodes.lyrdb --stand $(ANTENNA_BAR) \
	  > $(ANTENNA_DIR)/without_diodes.txt; tail -n 3 $(ANTENNA_DIR)/without_diodes.txt
