# Metal-only ECO of release 1.2, on release 1.1's routed database

ECO_BUILD = $(BUILD)/eco
ECO_VARIANT = eco1
ECO_CONFIG := signoff/fecht_dpd_eco1.toml
ECO_PATCHES = eco/apb_held_transfer.patch eco/apb_held_transfer_tb.patch
ECO_SOURCE = $(ECO_BUILD)/source
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/fecht_dpd.v
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/fecht_dpd/$(ECO_VARIANT)
ECO_LAYOUT = $(ECO_BUILD)/final/fecht_dpd.def
ECO_GDS = $(ECO_BUILD)/final/fecht_dpd.gds
ECO_NETLIST = $(ECO_BUILD)/final/fecht_dpd.v
ECO_START_DIGEST = doc/release.rst

.PHONY: eco-source eco-synth eco-start eco-start-bad eco eco-equiv eco-bench eco-ci eco-masks eco-image

# Copy the RTL, the bench and the design file, and apply the patches
# The design file's paths then lead to the patched copies.
# $(call eco_source,FOLDER,PATCHES)
define eco_source
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' $(1)/design.json
endef

$(ECO_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json $(ECO_PATCHES)
	$(call eco_source,$(ECO_SOURCE),$(ECO_PATCHES))

eco-source: $(ECO_SOURCE)/design.json

# Synthesize the patched RTL as the base was
$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/design.json constraints/fecht_dpd.sdc tools/synth.tcl
	$(call synthesize,$@,$(ECO_BUILD)/synth)

# Take release 1.1's synthesis with the cones of the bridge's registers
# from the patched RTL's synthesis
# Synthesis of the whole patched RTL rebuilds unchanged logic in other
# forms, such as the lanes' CRC trees, which the sign-off equivalence check
# cannot pair with the released layout. This netlist keeps every cone of
# the unchanged registers as release 1.1's synthesis built it.
ECO_INC_NETLIST = $(ECO_BUILD)/synth/fecht_dpd_incremental.v
$(ECO_INC_NETLIST): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_synth.py
	$(PYTHON) scripts/eco_synth.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --unit u_apb.u_bridge. --out $@

eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_INC_NETLIST)

# Check that the rebuilt start is release 1.1's
CHECK_START = $(PYTHON) scripts/check_start.py --record $(ECO_START_DIGEST) --release 1.1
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

# Start from release 1.1's routed database, once its DEF is confirmed
$(ECO_RESULTS)/6_0_start.odb: $(FLOW_RESULTS)/6_final.def
	$(CHECK_START) --def $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc

# Rewire the spares and route the touched nets
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_start.odb flow/eco_apb_held.tcl
	rm -f $@
	$(FLOW_AFTER_SYNTH) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_apb_held.tcl) RUN_LOG_NAME_STEM=6_0_eco
	@test -f $@ || { echo "eco: no database written"; exit 1; }
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

# Extract, report and write the ECO's layout and its GDS
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/upper_layer_rc.tcl flow/final_report.tcl \
	flow/clock_report.tcl flow/slack_report.tcl flow/vt_report.tcl
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_AFTER_SYNTH) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(FLOW_AFTER_SYNTH) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(ECO_LAYOUT): $(ECO_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_GDS): $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_NETLIST): $(ECO_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/6_final.v $@

# The frozen check reads release 1.1's final DEF as the ECO's start
eco: $(FINAL_LAYOUT) $(ECO_LAYOUT) $(ECO_GDS) $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_INC_NETLIST)

# Prove the ECO's netlist equal to the patched RTL
# The patched RTL's synthesis is proved against the RTL with its own
# stages. The ECO's netlist and the incremental synthesis are then proved
# against that synthesis register by register.
eco-equiv: $(ECO_NETLIST) $(ECO_INC_NETLIST) $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) EQUIV_BUILD=$(ECO_BUILD)/equiv_rtl \
	  RTL_FILES="$(ECO_RTL_FILES)" EQUIV_STAGE_FILES="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN_NETLIST=$(ECO_SYNTH_NETLIST) \
	  EQUIV_NETLIST=$(ECO_INC_NETLIST) EQUIV_BUILD=$(ECO_BUILD)/equiv_incremental
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN_NETLIST=$(ECO_SYNTH_NETLIST) \
	  EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_BUILD=$(ECO_BUILD)/equiv_layout

# Bench, design and lock checks on the patched RTL
eco-bench: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# The ECO's part of continuous integration
eco-ci: eco-start-bad eco eco-bench eco-equiv

# List the masks that the ECO changes, with every cell and placed instance held equal
eco-masks: $(FINAL_GDS) $(ECO_GDS)
	$(MAKE) --no-print-directory gds-layers gds-layers-bad GDS_BEFORE=$(FINAL_GDS) GDS_AFTER=$(ECO_GDS)

# Draw the ECO's area with the wires of the nets that it routed again
ECO_IMAGE_NETS = u_apb.u_bridge.eco_* eco_spare_f108_low eco_spare_f103_low clknet_leaf_1_pclk net1362 \
	u_apb._080_ u_apb.u_bridge._004_ u_apb.u_bridge._017_ u_apb.u_bridge._114_ u_apb.u_bridge._145_
eco-image: $(ECO_LAYOUT)
	@mkdir -p doc/images
	IMAGE_SHOWS=change LAYOUT=$(ECO_LAYOUT) IMAGE=doc/images/fecht_dpd_eco1.png IMAGE_AREA="150 258 176 296" \
	  IMAGE_NETS="$(ECO_IMAGE_NETS)" $(LAYOUT_IMAGE)

# Release 1.3: metal-only ECO on release 1.2's routed database
ECO2_BUILD = $(BUILD)/eco2
ECO2_VARIANT = eco2
ECO2_CONFIG := signoff/fecht_dpd_eco2.toml
ECO2_BENCH_PATCHES = eco/apb_reset_order_tb.patch eco/crc_any_lane_tb.patch eco/mutant_tests_tb.patch eco/crc_cases_tb.patch
ECO2_PATCHES = $(ECO_PATCHES) eco/crc_any_lane.patch $(ECO2_BENCH_PATCHES)
ECO2_SOURCE = $(ECO2_BUILD)/source
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(RTL_FILES))
ECO2_SYNTH_NETLIST = $(ECO2_BUILD)/synth/fecht_dpd.v
ECO2_INC_NETLIST = $(ECO2_BUILD)/synth/fecht_dpd_incremental.v
ECO2_RESULTS = $(FLOW_BUILD)/results/asap7/fecht_dpd/$(ECO2_VARIANT)
ECO2_LAYOUT = $(ECO2_BUILD)/final/fecht_dpd.def
ECO2_GDS = $(ECO2_BUILD)/final/fecht_dpd.gds
ECO2_NETLIST = $(ECO2_BUILD)/final/fecht_dpd.v

.PHONY: eco2-source eco2-synth eco2-start eco2-start-bad eco2 eco2-equiv eco2-bench eco2-crc-bad eco2-ci eco2-masks eco2-image

# Copy the sources with both releases' patches
$(ECO2_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json $(ECO2_PATCHES)
	$(call eco_source,$(ECO2_SOURCE),$(ECO2_PATCHES))

eco2-source: $(ECO2_SOURCE)/design.json

# Synthesize the patched RTL as the base was
$(ECO2_SYNTH_NETLIST): RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_NETLIST): $(ECO2_SOURCE)/design.json constraints/fecht_dpd.sdc tools/synth.tcl
	$(call synthesize,$@,$(ECO2_BUILD)/synth)

# Take release 1.2's incremental synthesis with the deskew's register cones
# from the patched RTL's synthesis
$(ECO2_INC_NETLIST): $(ECO_INC_NETLIST) $(ECO2_SYNTH_NETLIST) scripts/eco_synth.py
	$(PYTHON) scripts/eco_synth.py --base $(ECO_INC_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
	  --unit u_deskew. --out $@

eco2-synth: $(ECO2_SYNTH_NETLIST) $(ECO2_INC_NETLIST)

# Check that the rebuilt start is release 1.2's
CHECK_START_12 = $(PYTHON) scripts/check_start.py --record $(ECO_START_DIGEST) --release 1.2
eco2-start: $(ECO_LAYOUT)
	$(CHECK_START_12) --def $(ECO_LAYOUT)

# Show the start check failing on a start with one cell moved one site
eco2-start-bad: $(ECO_LAYOUT)
	@mkdir -p $(ECO2_BUILD)
	awk 'BEGIN { moved = 0 } \
	  /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && match($$0, /\+ PLACED \( [0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), part, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " part[4] + 54 " " substr($$0, RSTART + RLENGTH); moved = 1 } \
	  { print }' $(ECO_LAYOUT) > $(ECO2_BUILD)/start_moved.def
	@cmp -s $(ECO_LAYOUT) $(ECO2_BUILD)/start_moved.def && { echo "eco2-start-bad: no cell was moved"; exit 1; } || true
	@diff $(ECO_LAYOUT) $(ECO2_BUILD)/start_moved.def | head -4
	@if $(CHECK_START_12) --def $(ECO2_BUILD)/start_moved.def; then \
	  echo "eco2-start-bad: the moved start passed"; exit 1; \
	else echo "eco2-start-bad: the moved start failed, as it must"; fi

# Start from release 1.2's routed database, once its DEF is confirmed
$(ECO2_RESULTS)/6_0_start.odb: $(ECO_RESULTS)/6_final.def
	$(CHECK_START_12) --def $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO2_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $@
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_start.sdc

# Rewire the spares and route the touched nets
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_0_start.odb flow/eco_crc_any_lane.tcl
	rm -f $@
	$(FLOW_AFTER_SYNTH) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_crc_any_lane.tcl) RUN_LOG_NAME_STEM=6_0_eco
	@test -f $@ || { echo "eco2: no database written"; exit 1; }
	cp $(ECO2_RESULTS)/6_0_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc

# Extract, report and write the ECO's layout and its GDS
$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/6_1_fill.odb flow/upper_layer_rc.tcl flow/final_report.tcl \
	flow/clock_report.tcl flow/slack_report.tcl flow/vt_report.tcl
	cp $(ECO2_RESULTS)/6_0_start.sdc $(ECO2_RESULTS)/6_final.sdc
	$(FLOW_AFTER_SYNTH) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	$(FLOW_AFTER_SYNTH) FLOW_VARIANT=$(ECO2_VARIANT) do-gds

$(ECO2_LAYOUT): $(ECO2_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO2_GDS): $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO2_NETLIST): $(ECO2_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $(ECO2_RESULTS)/6_final.v $@

# The frozen check reads release 1.2's final DEF as the ECO's start
eco2: $(ECO_LAYOUT) $(ECO2_LAYOUT) $(ECO2_GDS) $(ECO2_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO2_INC_NETLIST)

# Prove the ECO's netlist equal to the patched RTL
eco2-equiv: $(ECO2_NETLIST) $(ECO2_INC_NETLIST) $(ECO2_SOURCE)/design.json
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO2_SYNTH_NETLIST) EQUIV_BUILD=$(ECO2_BUILD)/equiv_rtl \
	  RTL_FILES="$(ECO2_RTL_FILES)" EQUIV_STAGE_FILES="$(ECO2_RTL_FILES)"
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN_NETLIST=$(ECO2_SYNTH_NETLIST) \
	  EQUIV_NETLIST=$(ECO2_INC_NETLIST) EQUIV_BUILD=$(ECO2_BUILD)/equiv_incremental
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN_NETLIST=$(ECO2_SYNTH_NETLIST) \
	  EQUIV_NETLIST=$(ECO2_NETLIST) EQUIV_BUILD=$(ECO2_BUILD)/equiv_layout

# Show the CRC rounds failing on release 1.2's RTL with release 1.3's bench
ECO2_OLD_SOURCE = $(ECO2_BUILD)/old_source
ECO2_OLD_FILES = $(patsubst rtl/%,$(ECO2_OLD_SOURCE)/rtl/%,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix $(ECO2_OLD_SOURCE)/tb/,fecht_dpd_tb_pkg.sv lane_source.sv fecht_dpd_tb.sv)
$(ECO2_OLD_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json $(ECO_PATCHES) $(ECO2_BENCH_PATCHES)
	$(call eco_source,$(ECO2_OLD_SOURCE),$(ECO_PATCHES) $(ECO2_BENCH_PATCHES))

eco2-crc-bad: $(ECO2_OLD_SOURCE)/design.json
	@mkdir -p $(ECO2_BUILD)/crc_bad
	@printf '%s\n' $(abspath $(ECO2_OLD_FILES)) > $(ECO2_BUILD)/crc_bad/files.f
	@$(call simulate_four_state,$(ECO2_BUILD)/crc_bad/files.f,fecht_dpd_tb,1,+test=link_hold +crc_rounds +period_ns=0.678168) \
	  > $(ECO2_BUILD)/crc_bad/run.log 2>&1 || true
	@if grep -q "^BENCH PASS$$" $(ECO2_BUILD)/crc_bad/run.log; then echo "eco2-crc-bad: FAIL release 1.2's RTL passed"; exit 1; fi
	@grep -q "^BENCH FAIL: .*crc_partial" $(ECO2_BUILD)/crc_bad/run.log || \
	  { tail -10 $(ECO2_BUILD)/crc_bad/run.log; echo "eco2-crc-bad: FAIL the run did not fail in round crc_partial"; exit 1; }
	@grep "^BENCH FAIL" $(ECO2_BUILD)/crc_bad/run.log | head -6
	@echo "eco2-crc-bad: PASS round crc_partial failed on release 1.2's RTL, as it must"

# Bench, design and lock checks on the patched RTL
eco2-bench: $(ECO2_SOURCE)/design.json
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2_bench

# The ECO's part of continuous integration
eco2-ci: eco2-start-bad eco2 eco2-bench eco2-equiv eco2-crc-bad apb-order apb-order-bad

# List the masks that the ECO changes against release 1.2 and release 1.1,
# with every cell and placed instance held equal
eco2-masks: $(FINAL_GDS) $(ECO_GDS) $(ECO2_GDS)
	$(MAKE) --no-print-directory gds-layers gds-layers-bad GDS_BEFORE=$(ECO_GDS) GDS_AFTER=$(ECO2_GDS) \
	  CHECKS_BUILD=$(BUILD)/checks/masks_12_13
	$(MAKE) --no-print-directory gds-layers GDS_BEFORE=$(FINAL_GDS) GDS_AFTER=$(ECO2_GDS) \
	  CHECKS_BUILD=$(BUILD)/checks/masks_11_13

# Draw the ECO's area with the wires of the nets that it routed again
ECO2_IMAGE_NETS = u_deskew.eco_* eco_spare_f109_low _2741_ u_deskew._0160_ u_deskew._0266_ u_deskew._0267_
eco2-image: $(ECO2_LAYOUT)
	@mkdir -p doc/images
	IMAGE_SHOWS=change LAYOUT=$(ECO2_LAYOUT) IMAGE=doc/images/fecht_dpd_eco2.png IMAGE_AREA="156 152 176 170" \
	  IMAGE_NETS="$(ECO2_IMAGE_NETS)" $(LAYOUT_IMAGE)
