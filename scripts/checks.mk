# Project checks beside sign-off

include tools/checks_tools.mk

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_LAYOUT ?= $(PLACED_LAYOUT)
CHECK_NETLIST ?= $(SYNTH_NETLIST)
CHECK_SDC ?= constraints/fecht_dpd.sdc
CHECK_MODES ?= func shift
SPEF_SS ?=
SPEF_FF ?=
STA_RUN = openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit

# Cells and libraries of every threshold voltage
CHECK_VT = LVT RVT SLVT
CHECK_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(ASAP7_LEF)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_128x64.lef)
corner_libs = $(foreach vt,$(CHECK_VT),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(MACRO_LIBS)
TIMING_ENV = LAYOUT_LEFS="$(CHECK_LEFS)" LIBS_SS="$(call corner_libs,SS)" LIBS_FF="$(call corner_libs,FF)" \
	SDC=$(CHECK_SDC) SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cell functions for gate-level runs
CELL_LIBERTY = $(addprefix $(ASAP7_LIB)/asap7sc7p5t_,AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
	OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard models/*.sv))

.PHONY: checks gray-report clock-report design-figures scan-flush xprop icg-probe reset-reach reset-reach-bad loop-slack loop-slack-bad clock-report-bad
.PHONY: xprop-netlist gray-report-bad design-figures-bad scan-flush-small scan-flush-bad xprop-bad spare-report spare-report-bad
.PHONY: clock-branches-bad gate-enable-slack gate-enable-slack-bad

checks: gray-report clock-report design-figures scan-flush xprop reset-reach loop-slack spare-report gate-enable-slack

# Wait for the layout and netlist that these read, when make runs targets side by side
gray-report-bad: | $(CHECK_LAYOUT)
reset-reach: | $(CHECK_NETLIST)

# Largest delay and spread of every Gray pointer bus, and its page for chip integration
GRAY_DOC ?= doc/gray_report.rst
GRAY_RUN ?= $(patsubst %/parasitics/,%,$(dir $(SPEF_SS)))
# A run folder outside any checkout, as under a linked build folder, takes this checkout's commit.
GRAY_COMMIT ?= $(shell git -C $(GRAY_RUN) rev-parse --short HEAD 2>/dev/null || git rev-parse --short HEAD)
gray-report:
	@$(TIMING_ENV) SIGNOFF_MODE=func LAYOUT=$(CHECK_LAYOUT) REPORT_DIR=$(CHECKS_BUILD)/gray GRAY_DOC=$(GRAY_DOC) \
	  GRAY_RUN=$(GRAY_RUN) GRAY_COMMIT=$(GRAY_COMMIT) $(STA_RUN) scripts/gray_report.tcl

# Show the report failing with one synchronizer stage moved far from its pointer
# It runs on placement estimates, because a SPEF would keep the moved stage's old wire.
gray-report-bad:
	@mkdir -p $(CHECKS_BUILD)/gray_bad
	@LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT=$(CHECK_LAYOUT) BAD_LAYOUT=$(CHECKS_BUILD)/gray_bad/far_sync.def \
	  $(STA_RUN) tests/cases/gray_far_sync.tcl
	@if $(TIMING_ENV) SPEF_SS= SPEF_FF= SIGNOFF_MODE=func LAYOUT=$(CHECKS_BUILD)/gray_bad/far_sync.def REPORT_DIR=$(CHECKS_BUILD)/gray_bad \
	  $(STA_RUN) scripts/gray_report.tcl; then echo "gray-report-bad: FAIL the far stage passed"; exit 1; \
	else echo "gray-report-bad: PASS the far stage failed, as it must"; fi

# Skew and insertion delay of every clock at each corner and mode, and the
# core_clk arrival of each gated branch and of the reference capture registers
# The gates are those of the layout. Each glob in CLOCK_GATES must match one of them.
CLOCK_GATES ?=
clock-report:
	@failed=0; for mode in $(CHECK_MODES); do for corner in SS FF; do \
	  $(TIMING_ENV) LAYOUT=$(CHECK_LAYOUT) REPORT_DIR=$(CHECKS_BUILD)/clock SIGNOFF_MODE=$$mode CORNER=$$corner \
	  CLOCK_GATES="$(CLOCK_GATES)" \
	  $(STA_RUN) scripts/clock_report.tcl || failed=1; done; done; \
	if [ $$failed = 1 ]; then echo "clock-report: FAIL"; exit 1; fi; echo "clock-report: PASS"

# Slack of each MAC lane's accumulate loop at SS
loop-slack:
	@$(TIMING_ENV) LAYOUT=$(CHECK_LAYOUT) $(STA_RUN) scripts/loop_slack.tcl

# Show the loop check failing with core_clk at 400 ps
# Setup slack at SS at every clock gate's enable and every macro's ce pin
gate-enable-slack:
	@mkdir -p $(CHECKS_BUILD)/gates
	@failed=0; for mode in $(CHECK_MODES); do \
	  $(TIMING_ENV) LAYOUT=$(CHECK_LAYOUT) REPORT_DIR=$(CHECKS_BUILD)/gates SIGNOFF_MODE=$$mode \
	  $(STA_RUN) scripts/gate_enable_slack.tcl || failed=1; done; \
	if [ $$failed = 1 ]; then echo "gate-enable-slack: FAIL"; exit 1; fi; echo "gate-enable-slack: PASS"

# Show the enable check failing with core_clk at 400 ps
gate-enable-slack-bad:
	@mkdir -p $(CHECKS_BUILD)/gates_bad
	@if $(TIMING_ENV) SDC=tests/cases/loop_slack_bad.sdc LAYOUT=$(CHECK_LAYOUT) REPORT_DIR=$(CHECKS_BUILD)/gates_bad \
	  SIGNOFF_MODE=func $(STA_RUN) scripts/gate_enable_slack.tcl; \
	then echo "gate-enable-slack-bad: FAIL the 400 ps clock passed"; exit 1; \
	else echo "gate-enable-slack-bad: PASS the 400 ps clock failed, as it must"; fi

loop-slack-bad:
	@if $(TIMING_ENV) SDC=tests/cases/loop_slack_bad.sdc LAYOUT=$(CHECK_LAYOUT) $(STA_RUN) scripts/loop_slack.tcl; \
	then echo "loop-slack-bad: FAIL the 400 ps clock passed"; exit 1; \
	else echo "loop-slack-bad: PASS the 400 ps clock failed, as it must"; fi

# Endpoints of the paths from each reset input
RESET_PORTS = core_rst_n presetn lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n
reset-reach:
	@$(TIMING_ENV) NETLIST=$(CHECK_NETLIST) TOP=fecht_dpd RESET_PORTS="$(RESET_PORTS)" \
	  $(STA_RUN) scripts/reset_reach.tcl

# Show the reach check failing on a reset that clears a register directly
reset-reach-bad:
	@if $(TIMING_ENV) SDC=tests/cases/reset_reach_bad.sdc NETLIST=tests/cases/reset_reach_bad.v TOP=reset_reach_bad \
	  RESET_PORTS=rst_n $(STA_RUN) scripts/reset_reach.tcl; then echo "reset-reach-bad: FAIL the direct clear passed"; exit 1; \
	else echo "reset-reach-bad: PASS the direct clear failed, as it must"; fi

# Show the timer's view of a clock gate with its enables held
icg-probe:
	@ASAP7_LEF=$(ASAP7_LEF) ASAP7_LIB=$(ASAP7_LIB) $(STA_RUN) scripts/icg_probe.tcl

# Show the clock report failing on a clock-path slew limit of 1 ps
clock-report-bad:
	@if $(MAKE) --no-print-directory clock-report CHECK_SDC=tests/cases/clock_slew_limit.sdc CHECK_MODES=func \
	  CHECKS_BUILD=$(CHECKS_BUILD)/clock_bad; then echo "clock-report-bad: FAIL the 1 ps limit passed"; exit 1; \
	else echo "clock-report-bad: PASS the 1 ps limit failed, as it must"; fi

# Show the branch report failing on a gate and a reference bus that the layout lacks
BRANCHES_BAD = $(CHECKS_BUILD)/clock_branches_bad
clock-branches-bad:
	@mkdir -p $(BRANCHES_BAD)
	@echo "clock-branches-bad: func at SS with gate u_solve.u_missing_gate.u_icg and bus ref_missing"
	@if $(TIMING_ENV) LAYOUT=$(CHECK_LAYOUT) REPORT_DIR=$(BRANCHES_BAD) SIGNOFF_MODE=func CORNER=SS \
	  CLOCK_GATES=u_solve.u_missing_gate.u_icg REF_DATA_PORT=ref_missing \
	  $(STA_RUN) scripts/clock_report.tcl > $(BRANCHES_BAD)/clock_report.log 2>&1; \
	then echo "clock-branches-bad: FAIL the missing gate and bus passed"; exit 1; fi
	@grep 'clock_report: FAIL' $(BRANCHES_BAD)/clock_report.log
	@if grep -q 'FAIL no clock gate on core_clk matches u_solve.u_missing_gate.u_icg' $(BRANCHES_BAD)/clock_report.log && \
	  grep -q 'FAIL 128 of 128 ref_missing capture registers not found' $(BRANCHES_BAD)/clock_report.log; \
	then echo "clock-branches-bad: PASS the missing gate and bus failed, as they must"; \
	else echo "clock-branches-bad: FAIL the run failed, but not on the missing gate and bus"; exit 1; fi

# Utilization, SLVT share and cell count
design-figures:
	@LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT=$(CHECK_LAYOUT) REPORT_DIR=$(CHECKS_BUILD)/figures \
	  $(STA_RUN) scripts/design_figures.tcl

# Show the figures failing on a layout mostly of SLVT cells
design-figures-bad:
	@if LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT=tests/cases/slvt_heavy.def REPORT_DIR=$(CHECKS_BUILD)/figures_bad \
	  $(STA_RUN) scripts/design_figures.tcl; then echo "design-figures-bad: FAIL the SLVT layout passed"; exit 1; \
	else echo "design-figures-bad: PASS the SLVT layout failed, as it must"; fi

# Shift a pattern through every scan chain of the netlist
SCAN_FLUSH = python3 scripts/scan_flush.py --liberty $(CELL_LIBERTY) --macros $(MACRO_MODELS) \
	--threads $(CHECK_THREADS)
scan-flush:
	@$(SCAN_FLUSH) --netlist $(CHECK_NETLIST) --top fecht_dpd --chains 16 --out $(CHECKS_BUILD)/scan

# Flush a small hand-made chain, then show a broken one failing
scan-flush-small:
	@$(SCAN_FLUSH) --netlist tests/cases/scan_chain_small.v --top scan_chain_small --chains 2 \
	  --out $(CHECKS_BUILD)/scan_small

scan-flush-bad:
	@if $(SCAN_FLUSH) --netlist tests/cases/scan_chain_broken.v --top scan_chain_small --chains 2 \
	  --out $(CHECKS_BUILD)/scan_broken; then echo "scan-flush-bad: FAIL the broken chain passed"; exit 1; \
	else echo "scan-flush-bad: PASS the broken chain failed, as it must"; fi

# No control output unknown after every reset
CHECK_RTL_FILES ?= $(RTL_FILES)
XPROP_RTL_FILES = $(CHECK_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/xprop/xprop_tb.sv
XPROP_FILES ?= $(XPROP_RTL_FILES)
XPROP_SEED ?= 1
xprop:
	@mkdir -p $(CHECKS_BUILD)/xprop
	@printf '%s\n' $(abspath $(XPROP_FILES)) > $(CHECKS_BUILD)/xprop/files.f
	@scripts/xprop_check.sh $(CHECKS_BUILD)/xprop/xprop.log \
	  $(call simulate_four_state,$(CHECKS_BUILD)/xprop/files.f,xprop_tb,$(XPROP_SEED),)

# The same on a netlist, every threshold voltage mapped to the kit's RVT models
XPROP_NETLIST ?= $(CHECK_NETLIST)
KIT_MODELS = $(addprefix $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
xprop-netlist:
	@mkdir -p $(CHECKS_BUILD)/xprop_netlist
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XPROP_NETLIST) > $(CHECKS_BUILD)/xprop_netlist/netlist.v
	@printf '%s\n' $(abspath $(CHECKS_BUILD)/xprop_netlist/netlist.v $(KIT_MODELS) $(MACRO_MODELS) tests/xprop/xprop_tb.sv) \
	  > $(CHECKS_BUILD)/xprop_netlist/files.f
	@scripts/xprop_check.sh $(CHECKS_BUILD)/xprop_netlist/xprop.log \
	  $(call simulate_four_state,$(CHECKS_BUILD)/xprop_netlist/files.f,xprop_tb,$(XPROP_SEED),)

# Show the check failing when the core reset is never applied
xprop-bad:
	@mkdir -p $(CHECKS_BUILD)/xprop_bad
	@printf '%s\n' $(abspath $(XPROP_FILES)) > $(CHECKS_BUILD)/xprop_bad/files.f
	@if scripts/xprop_check.sh $(CHECKS_BUILD)/xprop_bad/xprop.log \
	  $(call simulate_four_state,$(CHECKS_BUILD)/xprop_bad/files.f,xprop_tb,$(XPROP_SEED),+skip_reset=core); \
	then echo "xprop-bad: FAIL the skipped reset passed"; exit 1; \
	else echo "xprop-bad: PASS the skipped reset failed, as it must"; fi

# Count the spares and measure their reach from every standard cell
SPARE_LIST ?= $(CHECKS_BUILD)/spares/fecht_dpd_spares.csv
SPARE_REPORT = python3 scripts/spare_report.py --lef $(CHECK_LEFS) --settings flow/config.mk
spare-report:
	@mkdir -p $(dir $(SPARE_LIST))
	@$(SPARE_REPORT) --def $(CHECK_LAYOUT) --list $(SPARE_LIST)

# Show the report failing on a layout with one cluster dropped
spare-report-bad:
	@mkdir -p $(CHECKS_BUILD)/spares_bad
	@python3 tests/cases/spare_drop_cluster.py $(CHECK_LAYOUT) $(CHECKS_BUILD)/spares_bad/dropped.def
	@if $(SPARE_REPORT) --def $(CHECKS_BUILD)/spares_bad/dropped.def > $(CHECKS_BUILD)/spares_bad/report.log 2>&1; then \
	  echo "spare-report-bad: FAIL the dropped cluster passed"; exit 1; fi
	@grep -m 3 "^spare_report: FAIL .* from the nearest spare" $(CHECKS_BUILD)/spares_bad/report.log || \
	  { echo "spare-report-bad: FAIL the report stopped before measuring"; tail -5 $(CHECKS_BUILD)/spares_bad/report.log; exit 1; }
	@echo "spare-report-bad: PASS the dropped cluster failed, as it must"

.PHONY: gds-layers gds-layers-bad

# Layers that differ between two GDS files, with cells and placed instances held equal
GDS_BEFORE ?=
GDS_AFTER ?=
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_LAYERS = $(GDS_PYTHON) scripts/gds_layers.py --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
gds-layers:
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" || { echo "gds-layers: FAIL set GDS_BEFORE and GDS_AFTER"; exit 1; }
	@$(GDS_LAYERS) $(GDS_BEFORE) $(GDS_AFTER)

# Show the comparison failing on a copy of GDS_AFTER with one placed cell moved by a site
gds-layers-bad:
	@test -n "$(GDS_AFTER)" || { echo "gds-layers-bad: FAIL set GDS_AFTER"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/gds_bad
	@$(GDS_PYTHON) tests/cases/gds_move_instance.py $(GDS_AFTER) $(CHECKS_BUILD)/gds_bad/moved.gds
	@if $(GDS_LAYERS) $(GDS_AFTER) $(CHECKS_BUILD)/gds_bad/moved.gds > $(CHECKS_BUILD)/gds_bad/report.log 2>&1; then \
	  echo "gds-layers-bad: FAIL the moved instance passed"; exit 1; fi
	@grep "^gds_layers: FAIL instance of .* is only in the second" $(CHECKS_BUILD)/gds_bad/report.log || \
	  { echo "gds-layers-bad: FAIL the comparison stopped before the instances"; tail -5 $(CHECKS_BUILD)/gds_bad/report.log; exit 1; }
	@echo "gds-layers-bad: PASS the moved instance failed, as it must"
