# Fecht-DPD flow targets

FLOW_BUILD ?= build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/fecht_dpd/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/fecht_dpd/base
SYNTH_NETLIST = $(FLOW_BUILD)/synth/fecht_dpd.v
FLOORPLAN_LAYOUT = $(FLOW_BUILD)/floorplan/fecht_dpd.def
PLACED_LAYOUT = $(FLOW_BUILD)/place/fecht_dpd.def
FINAL_LAYOUT = $(FLOW_BUILD)/final/fecht_dpd.def
FINAL_GDS = $(FLOW_BUILD)/final/fecht_dpd.gds
FINAL_NETLIST = $(FLOW_BUILD)/final/fecht_dpd.v
ROUTED_NETLIST = $(FINAL_NETLIST)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Cells and libraries
# The platform bars the weak and scan cells from mapping. DFFHQx4 is barred
# too, because it has no scan twin. Synthesis maps to LVT and RVT, and the
# layout's repairs may also swap cells to SLVT. SLVT is listed last, because
# the first name gives the ties, taps, fill and hold buffers.
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT = LVT RVT
FLOW_VT = LVT RVT SLVT
slow_libs = $(foreach vt,$(1),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLOW_LIBS = $(call slow_libs,$(SYNTH_VT))
LAYOUT_SLOW_LIBS = $(call slow_libs,$(FLOW_VT))
MACRO_LIBS = $(addprefix $(ASAP7_LIB)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_128x64.lib)
LAYOUT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLOW_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(addprefix $(ASAP7_LEF)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_128x64.lef)

.PHONY: synth floorplan place cts route final gds flow-ci images early check-floorplan check-floorplan-bad

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_LAYOUT)

place: $(PLACED_LAYOUT)

# Synthesize at the slow corner
$(SYNTH_NETLIST): $(RTL_FILES) constraints/fecht_dpd.sdc tools/synth.tcl
	$(call synthesize,$@,$(FLOW_BUILD)/synth)

# Load the netlist and constraints into the flow
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) constraints/fecht_dpd.sdc flow/config.mk
	$(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

# Derive the outline, place macros and pins
$(FLOW_RESULTS)/fecht_dpd_floorplan.def: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl
	$(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/floorplan.tcl) RUN_LOG_NAME_STEM=2_0_outline

# Cut rows, add taps, swap scan flops and build the grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/fecht_dpd_floorplan.def flow/scan_swap.tcl flow/pdn.tcl
	$(FLOW_AFTER_SYNTH) do-floorplan

$(FLOORPLAN_LAYOUT): $(FLOW_RESULTS)/2_floorplan.odb
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# Place, repair and legalize
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pre_resize.tcl flow/port_buffers.tcl \
	flow/spares.tcl flow/place_repair.tcl
	$(FLOW_AFTER_SYNTH) do-place

$(PLACED_LAYOUT): $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# Build the clock trees and repair timing against them
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl flow/reference_inputs.tcl flow/port_buffers.tcl flow/clock_report.tcl \
	flow/slack_report.tcl flow/vt_report.tcl tools/clock_tree_hook.tcl
	$(FLOW_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/cts.tcl) RUN_LOG_NAME_STEM=4_1_cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(FLOW_AFTER_SYNTH) do-4_cts

cts: $(FLOW_RESULTS)/4_cts.odb

# Route globally, repair, route in detail and fill the rows
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl
	$(FLOW_AFTER_SYNTH) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_hold.tcl flow/reference_inputs.tcl
	$(FLOW_AFTER_SYNTH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# Extract, report and write the final layout and its GDS
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb flow/upper_layer_rc.tcl flow/final_report.tcl \
	flow/clock_report.tcl flow/slack_report.tcl flow/vt_report.tcl
	$(FLOW_AFTER_SYNTH) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_AFTER_SYNTH) do-gds

$(FINAL_LAYOUT): $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $< $@

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(FINAL_NETLIST): $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/6_final.v $@

final: $(FINAL_LAYOUT) $(FINAL_GDS) $(FINAL_NETLIST)

gds: $(FINAL_GDS)

# Run the flow as far as it goes and hold its results to the pending list
flow-ci: final
	tclsh scripts/check_flow.tcl $(FLOW_REPORTS) signoff/pending

# Draw the placed and the routed layout
LAYOUT_IMAGE = LAYOUT_LEFS="$(LAYOUT_LEFS)" IMAGE_WIDTH=360 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit flow/layout_image.tcl
images: $(PLACED_LAYOUT) $(FINAL_LAYOUT)
	@mkdir -p doc/images
	IMAGE_SHOWS=density LAYOUT=$(PLACED_LAYOUT) IMAGE=doc/images/fecht_dpd_placed.png $(LAYOUT_IMAGE)
	IMAGE_SHOWS=wires LAYOUT=$(FINAL_LAYOUT) IMAGE=doc/images/fecht_dpd_routed.png $(LAYOUT_IMAGE)
	IMAGE_SHOWS=clock LAYOUT=$(FINAL_LAYOUT) IMAGE=doc/images/fecht_dpd_clock.png $(LAYOUT_IMAGE)
	$(SPARE_REPORT) --def $(FINAL_LAYOUT) --image doc/images/fecht_dpd_spares.png

# Constraints and taps of the placed design
early: $(PLACED_LAYOUT)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_LAYOUT) --out $(BUILD)/signoff/early

# Hold the layout to the floorplan and scan targets
CHECK_FLOORPLAN = LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit scripts/check_floorplan.tcl
check-floorplan: $(FLOORPLAN_LAYOUT) $(PLACED_LAYOUT)
	CHECK_STAGE=floorplan LAYOUT=$(FLOORPLAN_LAYOUT) FLOW_SETTINGS=flow/config.mk $(CHECK_FLOORPLAN)
	CHECK_STAGE=place LAYOUT=$(PLACED_LAYOUT) FLOW_SETTINGS=flow/config.mk $(CHECK_FLOORPLAN)

# Show the check failing on a bad floorplan
check-floorplan-bad:
	@if CHECK_STAGE=floorplan LAYOUT=tests/cases/bad_floorplan.def FLOW_SETTINGS=tests/cases/bad_floorplan.mk \
	  $(CHECK_FLOORPLAN); then echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else echo "check-floorplan-bad: the bad floorplan failed, as it must"; fi
