# Metal-only ECO support on release 2.2's routed database

ECO_BUILD = $(BUILD)/eco
ECO_START_DIGEST = doc/release.rst
ECO_START_RELEASE = 2.2

.PHONY: eco-source eco-start eco-start-bad eco-masks crc-bad eco-ci

# Copy the RTL, the bench and the design file, and apply patches
# The design file's paths then lead to the patched copies.
# $(call eco_source,FOLDER,PATCHES)
define eco_source
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' $(1)/design.json
endef

# Sources of a fix: the RTL and bench with the fix's patches, in order
ECO_PATCHES ?=
ECO_SOURCE = $(ECO_BUILD)/source
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

$(ECO_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json $(ECO_PATCHES)
	$(call eco_source,$(ECO_SOURCE),$(ECO_PATCHES))

eco-source: $(ECO_SOURCE)/design.json

# Check that the rebuilt layout is the release that a fix starts from
CHECK_START = $(PYTHON) scripts/check_start.py --record $(ECO_START_DIGEST) --release $(ECO_START_RELEASE)
eco-start: $(FINAL_LAYOUT)
	$(CHECK_START) --def $(FINAL_LAYOUT)

# Show the start check failing on a start with one cell moved one site
eco-start-bad: $(FINAL_LAYOUT)
	@mkdir -p $(ECO_BUILD)
	awk 'BEGIN { moved = 0 } \
	  /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && match($$0, /\+ PLACED \( [0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), part, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " part[4] + 54 " " substr($$0, RSTART + RLENGTH); moved = 1 } \
	  { print }' $(FINAL_LAYOUT) > $(ECO_BUILD)/start_moved.def
	@cmp -s $(FINAL_LAYOUT) $(ECO_BUILD)/start_moved.def && { echo "eco-start-bad: no cell was moved"; exit 1; } || true
	@diff $(FINAL_LAYOUT) $(ECO_BUILD)/start_moved.def | head -4
	@if $(CHECK_START) --def $(ECO_BUILD)/start_moved.def; then \
	  echo "eco-start-bad: the moved start passed"; exit 1; \
	else echo "eco-start-bad: the moved start failed, as it must"; fi

# List the masks that a fix changes, with every cell and placed instance held equal
# ECO_GDS names the fix's GDS.
ECO_GDS ?=
eco-masks: $(FINAL_GDS)
	@test -n "$(ECO_GDS)" || { echo "eco-masks: FAIL set ECO_GDS to the fix's GDS"; exit 1; }
	$(MAKE) --no-print-directory gds-layers gds-layers-bad GDS_BEFORE=$(FINAL_GDS) GDS_AFTER=$(ECO_GDS) \
	  CHECKS_BUILD=$(BUILD)/checks/masks

# Show the CRC rounds failing on a deskew that passes a CRC error only with all four results
# The patch puts back release 1.2's deskew term.
CRC_BAD_SOURCE = $(ECO_BUILD)/crc_bad_source
CRC_BAD_FILES = $(patsubst rtl/%,$(CRC_BAD_SOURCE)/rtl/%,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix $(CRC_BAD_SOURCE)/tb/,fecht_dpd_tb_pkg.sv lane_source.sv fecht_dpd_tb.sv)
$(CRC_BAD_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json tests/cases/deskew_crc_all_lanes.patch
	$(call eco_source,$(CRC_BAD_SOURCE),tests/cases/deskew_crc_all_lanes.patch)

crc-bad: $(CRC_BAD_SOURCE)/design.json
	@mkdir -p $(ECO_BUILD)/crc_bad
	@printf '%s\n' $(abspath $(CRC_BAD_FILES)) > $(ECO_BUILD)/crc_bad/files.f
	@$(call simulate_four_state,$(ECO_BUILD)/crc_bad/files.f,fecht_dpd_tb,1,+test=link_hold +crc_rounds +period_ns=0.678168) \
	  > $(ECO_BUILD)/crc_bad/run.log 2>&1 || true
	@if grep -q "^BENCH PASS$$" $(ECO_BUILD)/crc_bad/run.log; then echo "crc-bad: FAIL the all-lanes deskew passed"; exit 1; fi
	@grep -q "^BENCH FAIL: .*crc_partial" $(ECO_BUILD)/crc_bad/run.log || \
	  { tail -10 $(ECO_BUILD)/crc_bad/run.log; echo "crc-bad: FAIL the run did not fail in round crc_partial"; exit 1; }
	@grep "^BENCH FAIL" $(ECO_BUILD)/crc_bad/run.log | head -6
	@echo "crc-bad: PASS round crc_partial failed on the all-lanes deskew, as it must"

# The metal-only fix support in continuous integration
eco-ci: eco-start eco-start-bad crc-bad apb-order apb-order-bad
