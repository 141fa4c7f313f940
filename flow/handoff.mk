# Fecht-DPD hand-off views

HANDOFF = $(BUILD)/handoff
HANDOFF_CHECKS = $(BUILD)/checks/handoff
HANDOFF_LOGS = $(BUILD)/logs/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# Inputs from the flow
# They are taken as the flow left them, and never rebuilt from here.
HANDOFF_ODB_SOURCE = $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS_SOURCE = $(FINAL_GDS)

# Sign-off's parasitics folder, with SS.spef, TT.spef and FF.spef
# Left empty, the router extracts each corner. The kit's rules hold one
# model, which every corner takes.
HANDOFF_SPEF_DIR ?=
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_MODEL_SS = 0
HANDOFF_RC_MODEL_TT = 0
HANDOFF_RC_MODEL_FF = 0

# Layers that carry only the grid, whose straps are the supply pins
HANDOFF_SUPPLY_LAYERS = M8 M9

# Cells of one corner, every threshold voltage and the SRAMs
HANDOFF_VT = LVT RVT SLVT
handoff_libs = $(foreach vt,$(HANDOFF_VT),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(MACRO_LIBS)
HANDOFF_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(ASAP7_LEF)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_128x64.lef)

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/fecht_dpd_$(corner).spef)
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF)/lib/fecht_dpd_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/fecht_dpd_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF)/fecht_dpd.odb $(HANDOFF)/fecht_dpd.gds $(HANDOFF)/fecht_dpd.lef \
	$(HANDOFF)/fecht_dpd.v $(HANDOFF)/fecht_dpd_pg.v $(HANDOFF_SPEFS) $(HANDOFF_LIBERTY) $(HANDOFF_SDCS)

# One router session, its log kept: $(call handoff_run,SCRIPT,LOG,SETTINGS)
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	@echo "handoff: $(notdir $(1)) for $(notdir $@)"
	@$(3) $(PNR_VIEW_RUN) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-views handoff-check handoff-check-pins handoff-check-model
.PHONY: handoff-check-bad handoff-check-pins-bad handoff-check-model-bad handoff-check-model-static-bad handoff-source

handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Copy the routed database and the GDS when they have changed
handoff-source:

$(HANDOFF)/fecht_dpd.odb: handoff-source
	@test -f $(HANDOFF_ODB_SOURCE) || { echo "handoff: no routed database at $(HANDOFF_ODB_SOURCE)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_ODB_SOURCE) $@ || { echo "handoff: copy $(HANDOFF_ODB_SOURCE)"; cp $(HANDOFF_ODB_SOURCE) $@; }

$(HANDOFF)/fecht_dpd.gds: handoff-source
	@test -f $(HANDOFF_GDS_SOURCE) || { echo "handoff: no GDS at $(HANDOFF_GDS_SOURCE)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_GDS_SOURCE) $@ || { echo "handoff: copy $(HANDOFF_GDS_SOURCE)"; cp $(HANDOFF_GDS_SOURCE) $@; }

# Abstract with supply pins, and the netlists without and with supplies
$(HANDOFF)/fecht_dpd.lef $(HANDOFF)/fecht_dpd.v $(HANDOFF)/fecht_dpd_pg.v &: $(HANDOFF)/fecht_dpd.odb flow/handoff_views.tcl
	$(call handoff_run,flow/handoff_views.tcl,views,HANDOFF_ODB=$< HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)" \
	  HANDOFF_LEF=$(HANDOFF)/fecht_dpd.lef HANDOFF_NETLIST=$(HANDOFF)/fecht_dpd.v HANDOFF_PG_NETLIST=$(HANDOFF)/fecht_dpd_pg.v)

# Parasitics of each corner, from sign-off or from the router
# The source is written down beside them, so that a change of source
# brings new files.
HANDOFF_SPEF_SOURCE = $(if $(HANDOFF_SPEF_DIR),sign-off $(abspath $(HANDOFF_SPEF_DIR)),router $(HANDOFF_RC_RULES))
$(HANDOFF)/spef/source.txt: handoff-source
	@mkdir -p $(@D)
	@echo "$(HANDOFF_SPEF_SOURCE)" | cmp -s - $@ || echo "$(HANDOFF_SPEF_SOURCE)" > $@

ifneq ($(HANDOFF_SPEF_DIR),)
$(HANDOFF)/spef/fecht_dpd_%.spef: $(HANDOFF)/spef/source.txt handoff-source
	@test -f $(HANDOFF_SPEF_DIR)/$*.spef || { echo "handoff: no $* parasitics at $(HANDOFF_SPEF_DIR)/$*.spef"; exit 1; }
	@cmp -s $(HANDOFF_SPEF_DIR)/$*.spef $@ || { echo "handoff: $* parasitics from $(HANDOFF_SPEF_DIR)"; \
	  cp $(HANDOFF_SPEF_DIR)/$*.spef $@; }
else
$(HANDOFF)/spef/fecht_dpd_%.spef: $(HANDOFF)/fecht_dpd.odb $(HANDOFF)/spef/source.txt flow/handoff_spef.tcl
	$(call handoff_run,flow/handoff_spef.tcl,spef_$*,HANDOFF_ODB=$< HANDOFF_CORNER=$* \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL_$*) HANDOFF_SPEF=$@)
endif

# Timing model of each mode and corner, each in a session of its own
define handoff_liberty_rule
$(HANDOFF)/lib/fecht_dpd_$(1)_%.lib: $(HANDOFF)/fecht_dpd.odb $(HANDOFF)/spef/fecht_dpd_%.spef constraints/fecht_dpd.sdc \
	flow/handoff_liberty.tcl flow/handoff_constraints.tcl
	$$(call handoff_run,flow/handoff_liberty.tcl,liberty_$(1)_$$*,HANDOFF_ODB=$$< HANDOFF_SPEF=$$(word 2,$$^) \
	  HANDOFF_CORNER=$$* HANDOFF_LIBS="$$(call handoff_libs,$$*)" HANDOFF_SDC=constraints/fecht_dpd.sdc \
	  HANDOFF_FLOW=flow SIGNOFF_MODE=$(1) HANDOFF_LIB=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_liberty_rule,$(mode))))

# Constraints of each mode as the routed database holds them
$(HANDOFF)/sdc/fecht_dpd_%.sdc: $(HANDOFF)/fecht_dpd.odb $(HANDOFF)/spef/fecht_dpd_SS.spef $(HANDOFF)/spef/fecht_dpd_FF.spef \
	constraints/fecht_dpd.sdc flow/handoff_sdc.tcl
	$(call handoff_run,flow/handoff_sdc.tcl,sdc_$*,HANDOFF_ODB=$< SIGNOFF_MODE=$* \
	  HANDOFF_LIBS_SLOW="$(call handoff_libs,SS)" HANDOFF_LIBS_FAST="$(call handoff_libs,FF)" \
	  HANDOFF_SPEF_SLOW=$(word 2,$^) HANDOFF_SPEF_FAST=$(word 3,$^) HANDOFF_SDC=constraints/fecht_dpd.sdc HANDOFF_MODE_SDC=$@)

handoff-check: handoff-check-pins handoff-check-model

handoff-check-bad: handoff-check-pins-bad handoff-check-model-bad handoff-check-model-static-bad

# Hold the abstract's pins to the netlists' ports
HANDOFF_CHECK_PINS = HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)" HANDOFF_NETLIST=$(HANDOFF)/fecht_dpd.v \
	HANDOFF_PG_NETLIST=$(HANDOFF)/fecht_dpd_pg.v tclsh flow/handoff_check_pins.tcl
handoff-check-pins: $(HANDOFF)/fecht_dpd.lef $(HANDOFF)/fecht_dpd.v $(HANDOFF)/fecht_dpd_pg.v
	@HANDOFF_LEF=$(HANDOFF)/fecht_dpd.lef $(HANDOFF_CHECK_PINS)

# Show the check failing on an output turned into an input, and on supply pins without M8
handoff-check-pins-bad: $(HANDOFF)/fecht_dpd.lef $(HANDOFF)/fecht_dpd.v $(HANDOFF)/fecht_dpd_pg.v
	@mkdir -p $(HANDOFF_CHECKS)
	@sed '0,/DIRECTION OUTPUT/s//DIRECTION INPUT/' $< > $(HANDOFF_CHECKS)/turned_pin.lef
	@sed '/LAYER M8 ;/,/^ *END$$/{/^ *END$$/!d}' $< > $(HANDOFF_CHECKS)/no_m8_supply.lef
	@for lef in turned_pin no_m8_supply; do \
	  if HANDOFF_LEF=$(HANDOFF_CHECKS)/$$lef.lef $(HANDOFF_CHECK_PINS) > $(HANDOFF_CHECKS)/$$lef.log 2>&1; then \
	    echo "handoff-check-pins-bad: FAIL $$lef.lef passed"; exit 1; fi; \
	  grep "^handoff_check_pins: FAIL" $(HANDOFF_CHECKS)/$$lef.log || \
	    { echo "handoff-check-pins-bad: FAIL $$lef.lef stopped before comparing"; exit 1; }; \
	  echo "handoff-check-pins-bad: PASS $$lef.lef failed, as it must"; done

# Port figures of the flat layout at each mode and corner
# The layout is written from the delivered database, so that both agree.
# In shift mode OpenSTA passes no rising edge through a clock gate whose SE
# is held at 1, so flat timing there leaves the gated registers unclocked.
# The shift ports below therefore end at registers outside the clock gates.
# In release 2.1's layout chain 8 ends behind a clock gate, so chain 9,
# whose two ends lie outside every gate, stands for core_clk. scan_en, held
# by case analysis, must have no timing in either view ("-" for its clock).
HANDOFF_TIMING_RUN = openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit flow/handoff_check_model.tcl
HANDOFF_CHECK_PORTS_func = lane0_data[0] lane0_clk ref_data[0] core_clk release_pulse core_clk \
	coef_valid core_clk prdata[0] pclk
HANDOFF_CHECK_PORTS_shift = scan_in[9] core_clk scan_out[9] core_clk scan_in[11] lane0_clk scan_out[11] lane0_clk \
	scan_in[15] pclk scan_out[15] pclk scan_en -
HANDOFF_TOLERANCE = 5
handoff_timing_env = HANDOFF_FLOW=flow HANDOFF_SDC=constraints/fecht_dpd.sdc SIGNOFF_MODE=$(1) \
	HANDOFF_CHECK_PORTS="$(HANDOFF_CHECK_PORTS_$(1))" HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE)

$(HANDOFF_CHECKS)/fecht_dpd.def: $(HANDOFF)/fecht_dpd.odb
	$(call handoff_run,flow/write_def.tcl,def,LAYOUT_ODB=$< LAYOUT_DEF=$@)

define handoff_flat_rule
$(HANDOFF_CHECKS)/flat_$(1)_%.txt: $(HANDOFF_CHECKS)/fecht_dpd.def $(HANDOFF)/spef/fecht_dpd_%.spef constraints/fecht_dpd.sdc \
	flow/handoff_check_model.tcl flow/handoff_constraints.tcl
	@echo "handoff: flat port timing at $$* in $(1) mode"
	@$$(call handoff_timing_env,$(1)) HANDOFF_ROLE=flat HANDOFF_CORNER=$$* HANDOFF_LEFS="$$(HANDOFF_LEFS)" \
	  HANDOFF_LIBS="$$(call handoff_libs,$$*)" HANDOFF_DEF=$$< HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_FIGURES=$$@ \
	  $$(HANDOFF_TIMING_RUN) > $$(HANDOFF_LOGS)/flat_$(1)_$$*.log 2>&1 || \
	  { tail -20 $$(HANDOFF_LOGS)/flat_$(1)_$$*.log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_flat_rule,$(mode))))

HANDOFF_FLAT_FIGURES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_CHECKS)/flat_$(mode)_$(corner).txt))

# Compare each model, read back, with the flat figures of its mode
# $(call handoff_model_check,MODE,MODEL_CORNER,FLAT_CORNER[,MODEL_FILE])
handoff_model_check = $(call handoff_timing_env,$(1)) HANDOFF_ROLE=model HANDOFF_CORNER=$(3) \
	HANDOFF_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(HANDOFF)/fecht_dpd.lef" \
	HANDOFF_MODEL=$(or $(4),$(HANDOFF)/lib/fecht_dpd_$(1)_$(2).lib) HANDOFF_LIBS="$(call handoff_libs,$(3))" \
	HANDOFF_NETLIST=$(HANDOFF)/fecht_dpd.v HANDOFF_FLAT_FIGURES=$(HANDOFF_CHECKS)/flat_$(1)_$(3).txt \
	HANDOFF_FIGURES=$(HANDOFF_CHECKS)/model_$(if $(4),$(basename $(notdir $(4))),$(1)_$(2))_against_$(3).txt \
	$(HANDOFF_TIMING_RUN)

handoff-check-model: $(HANDOFF_LIBERTY) $(HANDOFF)/fecht_dpd.lef $(HANDOFF)/fecht_dpd.v $(HANDOFF_FLAT_FIGURES)
	@failed=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  log=$(HANDOFF_LOGS)/model_$(mode)_$(corner).log; \
	  $(call handoff_model_check,$(mode),$(corner),$(corner)) > $$log 2>&1 || failed=1; \
	  grep "^handoff_check_model: " $$log || tail -5 $$log;)) \
	if [ $$failed = 1 ]; then echo "handoff-check-model: FAIL"; exit 1; fi; echo "handoff-check-model: PASS"

# Show the check failing in each mode when the fast model stands in for the slow one
handoff-check-model-bad: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/lib/fecht_dpd_$(mode)_FF.lib \
	$(HANDOFF_CHECKS)/flat_$(mode)_SS.txt) $(HANDOFF)/fecht_dpd.lef $(HANDOFF)/fecht_dpd.v
	@mkdir -p $(HANDOFF_LOGS)
	@$(foreach mode,$(HANDOFF_MODES), \
	  log=$(HANDOFF_LOGS)/model_bad_$(mode).log; \
	  if $(call handoff_model_check,$(mode),FF,SS) > $$log 2>&1; then \
	    echo "handoff-check-model-bad: FAIL the fast $(mode) model passed at SS"; exit 1; fi; \
	  grep "^handoff_check_model: FAIL" $$log || \
	    { echo "handoff-check-model-bad: FAIL the $(mode) run stopped before comparing"; tail -5 $$log; exit 1; }; \
	  echo "handoff-check-model-bad: PASS the fast $(mode) model failed at SS, as it must";) true

# Show the check failing on a shift model with a setup arc at scan_en
handoff-check-model-static-bad: $(HANDOFF)/lib/fecht_dpd_shift_SS.lib $(HANDOFF_CHECKS)/flat_shift_SS.txt \
	$(HANDOFF)/fecht_dpd.lef $(HANDOFF)/fecht_dpd.v
	@mkdir -p $(HANDOFF_LOGS)
	@sed -e '/pin("scan_en")/,/max_transition/{/max_transition/a timing() { related_pin : "core_clk" ; \
	  timing_type : setup_rising ; rise_constraint(scalar) { values("10") ; } fall_constraint(scalar) { values("10") ; } }' \
	  -e '}' $< > $(HANDOFF_CHECKS)/scan_en_timed.lib
	@if $(call handoff_model_check,shift,SS,SS,$(HANDOFF_CHECKS)/scan_en_timed.lib) > $(HANDOFF_LOGS)/model_bad_static.log 2>&1; then \
	  echo "handoff-check-model-static-bad: FAIL the timed scan_en passed"; exit 1; fi
	@grep "^handoff_check_model: scan_en .* FAIL" $(HANDOFF_LOGS)/model_bad_static.log || \
	  { echo "handoff-check-model-static-bad: FAIL scan_en was not the failing figure"; tail -5 $(HANDOFF_LOGS)/model_bad_static.log; exit 1; }
	@echo "handoff-check-model-static-bad: PASS the timed scan_en failed, as it must"

# Spare cells for metal-only fixes, from the delivered database
handoff-views: $(HANDOFF)/fecht_dpd_spares.csv
$(HANDOFF)/fecht_dpd_spares.csv: $(HANDOFF_CHECKS)/fecht_dpd.def scripts/spare_report.py flow/config.mk
	@echo "handoff: spare list"
	@python3 scripts/spare_report.py --def $< --lef $(HANDOFF_LEFS) --settings flow/config.mk --list $@ \
	  > $(HANDOFF_LOGS)/spares.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/spares.log; rm -f $@; exit 1; }
