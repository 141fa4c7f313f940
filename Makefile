# Fecht-DPD build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fecht_dpd.toml
BUILD := build

.PHONY: all test vectors bench mutants signoff signoff-record signoff-eco1 signoff-base release ci ci-spares clean

all: test

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include tools/equiv.mk
include scripts/checks.mk
include tb/latency.mk
include tb/apb_order.mk

# Regenerate the committed test vectors from the model
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

# Bench, design and lock checks on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Mutants and coverage of the RTL bench
mutants:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants -j $(TOOL_THREADS) --out $(BUILD)/signoff/mutants

test: bench mutants

# Whole sign-off of the released design, then the project's own checks
# Release 1.3 is a metal-only ECO on release 1.2's routed database, itself
# one on release 1.1's, so signoff, signoff-record and release judge the
# second ECO's configuration and layout. The run compares its figures with
# runs/signoff.csv and fails on drift. After a change that moves them,
# record them with signoff-record and say in the run record why they moved.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = $(BUILD)/signoff/full
define signoff_and_checks
	@status=0; \
	$(SIGNOFF) run $(2) -j $(TOOL_THREADS) $(1) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k checks $(6) CHECK_LAYOUT=$(3) CHECK_NETLIST=$(4) CHECK_RTL_FILES="$(5)" \
	  SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	exit $$status
endef

signoff: eco2 eco2-source
	$(call signoff_and_checks,$(SIGNOFF_FLAGS),$(ECO2_CONFIG),$(ECO2_LAYOUT),$(ECO2_NETLIST),$(ECO2_RTL_FILES),eco2-masks)

signoff-record: eco2 eco2-source
	$(call signoff_and_checks,--record,$(ECO2_CONFIG),$(ECO2_LAYOUT),$(ECO2_NETLIST),$(ECO2_RTL_FILES),eco2-masks)

# Release run: the release bars, nothing open, the record compared
# Run it from a clean checkout where the sign-off command finds the locked
# limits, so that its lock check is judged.
release: eco2 eco2-source
	$(call signoff_and_checks,--release,$(ECO2_CONFIG),$(ECO2_LAYOUT),$(ECO2_NETLIST),$(ECO2_RTL_FILES),eco2-masks)

# Whole sign-off of release 1.2's layout, the second ECO's start
signoff-eco1: eco eco-source
	$(call signoff_and_checks,$(SIGNOFF_FLAGS),$(ECO_CONFIG),$(ECO_LAYOUT),$(ECO_NETLIST),$(ECO_RTL_FILES),eco-masks)

# Whole sign-off of release 1.1's layout, the first ECO's start
signoff-base: final
	$(call signoff_and_checks,$(SIGNOFF_FLAGS),$(CONFIG),$(FINAL_LAYOUT),$(FINAL_NETLIST),$(RTL_FILES))

# Everything that continuous integration runs
ci: test flow-ci equiv early check-floorplan check-floorplan-bad reset-reach reset-reach-bad gray-report-bad ci-spares eco-ci eco2-ci

# Spare report and its bad case on the routed layout
ci-spares: final
	$(MAKE) spare-report spare-report-bad CHECK_LAYOUT=$(FINAL_LAYOUT)

clean:
	rm -rf $(BUILD)/*
