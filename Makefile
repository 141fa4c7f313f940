# Fecht-DPD build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fecht_dpd.toml
BUILD := build

.PHONY: all test vectors bench mutants signoff signoff-record release ci ci-spares clean

all: test

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include tools/equiv.mk
include scripts/checks.mk
include tb/latency.mk
include tb/apb_order.mk
include scripts/mutant_checks.mk
include scripts/power.mk
include scripts/power_checks.mk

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
# The run compares its figures with runs/signoff.csv and fails on drift.
# After a change that moves them, record them with signoff-record and say in
# the run record why they moved.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = $(BUILD)/signoff/full
define signoff_and_checks
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(TOOL_THREADS) $(1) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k checks CHECK_LAYOUT=$(FINAL_LAYOUT) CHECK_NETLIST=$(FINAL_NETLIST) CHECK_RTL_FILES="$(RTL_FILES)" \
	  SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	exit $$status
endef

signoff: final
	$(call signoff_and_checks,$(SIGNOFF_FLAGS))

signoff-record: final
	$(call signoff_and_checks,--record)

# Release run: the release bars, nothing open, the record compared
# Run it from a clean checkout where the sign-off command finds the locked
# limits, so that its lock check is judged.
release: final
	$(call signoff_and_checks,--release)

# Everything that continuous integration runs
# Coverage and mutants are left to make test and the sign-off runs: each of
# their bench builds takes about 17 minutes on this machine (Verilator's
# conversion of the bench), and with them CI took 2,166 s, over its 30
# minutes (runs/15_release_2_1.rst, Continuous integration).
ci: bench flow-ci equiv early check-floorplan check-floorplan-bad reset-reach reset-reach-bad gray-report-bad ci-spares eco-ci \
	sram-gates sram-duty sram-duty-bad mac-accumulate mac-accumulate-bad

# Spare report and its bad case on the routed layout
ci-spares: final
	$(MAKE) spare-report spare-report-bad CHECK_LAYOUT=$(FINAL_LAYOUT)

clean:
	rm -rf $(BUILD)/*
