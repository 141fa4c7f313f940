# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4
FLOW_THREADS ?= 8

# Synthesis: $(call synthesize,NETLIST,REPORT_FOLDER)
SYNTH_EFFORT ?= medium
define synthesize
	@mkdir -p $(2)
	@echo "Synthesis: $(words $(RTL_FILES)) files to $(1)"
	SYNTH_TOP=fecht_dpd SYNTH_OUTPUT=$(1) SYNTH_REPORTS=$(2) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/fecht_dpd.sdc SIGNOFF_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
endef

# The stock flow, with the router in OpenROAD's place
# Its stage targets have no order among themselves, so one call runs them
# one at a time (-j1), even under make -j.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	FECHT_NETLIST=$(abspath $(SYNTH_NETLIST)) ASAP7_USE_VT="$(FLOW_VT)" DONT_USE_CELLS="$(DONT_USE)" \
	CLOCK_TREE_HOOK=$(abspath tools/clock_tree_hook.tcl)

# Stages after synthesis keep its netlist
FLOW_AFTER_SYNTH = $(FLOW_MAKE) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# One script in the router
PNR_RUN = $(LAYPNR) -no_splash -no_init -threads $(FLOW_THREADS) -exit

# One script in the router beside other runs, as for the hand-off views
PNR_VIEW_RUN = $(LAYPNR) -no_splash -no_init -threads $(TOOL_THREADS) -exit

# Equivalence and simulation
EQUIV_RUN = $(EQCHECK) --config
SIMULATE = $(POPPY) sim
