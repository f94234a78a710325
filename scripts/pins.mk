# Pins of release 1.0, fixed for later releases

RELEASE_PINS = flow/release_pins.tcl
RELEASE_SOURCE = release 1.0 (commit 88469c5)
PINS_LEF ?= build/views/trancoso_tmu.lef
PINS_DIR = build/pins
PINS_OPENROAD = openroad -no_init -threads 1 -exit
PYTHON_EXE ?= python3

.PHONY: release-pins lef-pins-check lef-pins-check-spoiled lef-pins-placed

# release pins
# RELEASE_ODB is the final database of a release 1.0 build. Note that a new file starts every flow
# variant again from synthesis, because the flow's settings include it.
release-pins:
	@test -f "$(RELEASE_ODB)" || { echo "release-pins: FAIL, RELEASE_ODB names no database"; exit 1; }
	RELEASE_ODB=$(abspath $(RELEASE_ODB)) PINS_FILE=$(CURDIR)/$(RELEASE_PINS) PINS_SOURCE="$(RELEASE_SOURCE)" \
	  $(PINS_OPENROAD) scripts/write_release_pins.tcl

# LEF against the release pins
lef-pins-check:
	$(PYTHON_EXE) scripts/lef_pins.py --lef $(PINS_LEF) --pins $(RELEASE_PINS)

# The check must fail on a copy of the LEF with s_pix_tdata[5] one Metal3 track (0.42 um) higher
# and without m_rec_tvalid.
PINS_SPOILED = $(PINS_DIR)/spoiled

lef-pins-check-spoiled:
	rm -rf $(PINS_SPOILED)
	mkdir -p $(PINS_SPOILED)
	awk '/^  PIN s_pix_tdata\[5\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; $$0 = "        " $$0 } \
	  /^  END s_pix_tdata\[5\]$$/ { moved = 0 } /^  PIN m_rec_tvalid$$/ { skip = 1 } !skip { print } \
	  /^  END m_rec_tvalid$$/ { skip = 0 }' $(PINS_LEF) > $(PINS_SPOILED)/trancoso_tmu.lef
	! cmp -s $(PINS_LEF) $(PINS_SPOILED)/trancoso_tmu.lef
	$(PYTHON_EXE) scripts/lef_pins.py --lef $(PINS_SPOILED)/trancoso_tmu.lef --pins $(RELEASE_PINS) \
	  > $(PINS_SPOILED)/lef_pins.log 2>&1; \
	status=$$?; cat $(PINS_SPOILED)/lef_pins.log; \
	test $$status -ne 0 \
	  && grep -q '^FAIL lef_pins: s_pix_tdata\[5\] differs: release 1.0 has Metal3 0 264.08 0.72 264.28, the LEF has Metal3 0 264.5 0.72 264.7 ' $(PINS_SPOILED)/lef_pins.log \
	  && grep -q '^FAIL lef_pins: m_rec_tvalid is missing from the LEF$$' $(PINS_SPOILED)/lef_pins.log \
	  && test $$(grep -c '^FAIL lef_pins: ' $(PINS_SPOILED)/lef_pins.log) -eq 3 \
	  && echo "lef-pins-check fails as expected on a moved and a missing pin" \
	  || { echo "lef-pins-check did not fail as expected"; exit 1; }

# Pins of a placed variant, through the same abstract as the hand-off LEF
PINS_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
PINS_PLACED_DIR = $(PINS_DIR)/$(FLOW_VARIANT)

lef-pins-placed:
	@test -f $(PINS_PLACED_ODB) || { echo "lef-pins-placed: FAIL, no database $(PINS_PLACED_ODB)"; exit 1; }
	mkdir -p $(PINS_PLACED_DIR)
	VIEWS_ODB=$(abspath $(PINS_PLACED_ODB)) VIEWS_DIR=$(abspath $(PINS_PLACED_DIR)) \
	  $(PINS_OPENROAD) scripts/views/abstract.tcl > $(PINS_PLACED_DIR)/abstract.log 2>&1 \
	  || { tail -5 $(PINS_PLACED_DIR)/abstract.log; exit 1; }
	$(PYTHON_EXE) scripts/lef_pins.py --lef $(PINS_PLACED_DIR)/trancoso_tmu.lef --pins $(RELEASE_PINS)
