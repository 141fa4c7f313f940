# SRAM clock gate checks

SRAM_GATE_BUILD ?= $(BUILD)/sram_gates
SRAM_GATE_SEEDS ?= 1 2 3
SRAM_GATE_SEED ?= 1
SRAM_GATE_CHECK = tclsh tests/power/sram_gate_log.tcl
SRAM_GATE_CELLS = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Wrappers and gates of an RTL folder with the unit testbench
SRAM_GATE_UNITS = dpd_sram_256x64.sv dpd_sram_256x128.sv dpd_sram_128x64.sv dpd_clock_gate.sv
SRAM_GATE_UNIT_BENCH = $(addprefix tests/power/,sram_gate_probe.sv sram_gate_reference.sv sram_gate_driver.sv sram_gate_tb.sv)
sram_gate_unit_files = $(addprefix $(1)/,$(SRAM_GATE_UNITS)) $(MACRO_MODELS) $(SRAM_GATE_CELLS) $(SRAM_GATE_UNIT_BENCH)

# The whole design of an RTL folder with the locked bench and the probe
sram_gate_design_files = $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(MACRO_MODELS) $(SRAM_GATE_CELLS) \
	$(addprefix tb/,fecht_dpd_tb_pkg.sv lane_source.sv fecht_dpd_tb.sv) tests/power/sram_gate_probe.sv

# Unit runs in a subshell: $(call sram_gate_unit,NAME,RTL_FOLDER,ROUNDS,SEEDS), a log a seed in SRAM_GATE_BUILD/NAME
sram_gate_unit = ( mkdir -p $(SRAM_GATE_BUILD)/$(1) && \
	printf '%s\n' $(abspath $(call sram_gate_unit_files,$(2))) > $(SRAM_GATE_BUILD)/$(1)/files.f || exit 1; \
	failed=0; for seed in $(4); do \
	  log=$(SRAM_GATE_BUILD)/$(1)/seed$$seed.log; \
	  echo "$(1): three wrappers of $(2), +rounds=$(3), seed $$seed"; \
	  status=0; $(call simulate_four_state,$(SRAM_GATE_BUILD)/$(1)/files.f,sram_gate_tb,$$seed,+rounds=$(3)) \
	    > $$log 2>&1 || status=$$?; \
	  $(SRAM_GATE_CHECK) $(3) $$log $$status || failed=1; \
	done; exit $$failed )

# Scratch copies of the RTL with a bad-input patch
SRAM_GATE_HOLD_OPEN = $(SRAM_GATE_BUILD)/hold_open_source
SRAM_GATE_MACRO_LATE = $(SRAM_GATE_BUILD)/macro_late_source
SRAM_GATE_TEST_TIED = $(SRAM_GATE_BUILD)/test_tied_source
SRAM_GATE_UCODE_TIED = $(SRAM_GATE_BUILD)/ucode_tied_source

$(SRAM_GATE_HOLD_OPEN)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json tests/cases/sram_hold_gate_open.patch
	@$(call eco_source,$(SRAM_GATE_HOLD_OPEN),tests/cases/sram_hold_gate_open.patch)

$(SRAM_GATE_MACRO_LATE)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json tests/cases/sram_macro_gate_late.patch
	@$(call eco_source,$(SRAM_GATE_MACRO_LATE),tests/cases/sram_macro_gate_late.patch)

$(SRAM_GATE_TEST_TIED)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json tests/cases/sram_gate_test_en_tied.patch
	@$(call eco_source,$(SRAM_GATE_TEST_TIED),tests/cases/sram_gate_test_en_tied.patch)

$(SRAM_GATE_UCODE_TIED)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json tests/cases/sram_ucode_test_en_tied.patch
	@$(call eco_source,$(SRAM_GATE_UCODE_TIED),tests/cases/sram_ucode_test_en_tied.patch)

.PHONY: sram-gates sram-gate-idle sram-gate-idle-bad sram-gate-scan sram-gate-scan-bad sram-gate-design sram-gate-design-bad
.PHONY: sram-gate-shift sram-gate-shift-bad

sram-gates: sram-gate-idle sram-gate-idle-bad sram-gate-scan sram-gate-scan-bad sram-gate-shift sram-gate-shift-bad \
	sram-gate-design sram-gate-design-bad

# Random traffic, long spells with the gates shut and the first accesses after them
sram-gate-idle:
	@$(call sram_gate_unit,sram-gate-idle,rtl,idle,$(SRAM_GATE_SEEDS)) && echo "sram-gate-idle: PASS" || \
	  { echo "sram-gate-idle: FAIL"; exit 1; }

# Show it failing with the 256x64 hold gate always open, which still holds rdata over an idle but
# clocks it, and with the macro gate a cycle late
SRAM_GATE_IDLE_BAD = $(SRAM_GATE_BUILD)/sram-gate-idle-bad
sram-gate-idle-bad: $(SRAM_GATE_HOLD_OPEN)/design.json $(SRAM_GATE_MACRO_LATE)/design.json
	@mkdir -p $(SRAM_GATE_IDLE_BAD)
	@if $(call sram_gate_unit,sram-gate-idle-bad/hold_open,$(SRAM_GATE_HOLD_OPEN)/rtl,idle,$(SRAM_GATE_SEED)) \
	  > $(SRAM_GATE_IDLE_BAD)/hold_open.txt; then echo "sram-gate-idle-bad: FAIL the open hold gate passed"; exit 1; fi
	@grep -m 3 "^sram_gate_log: FAIL" $(SRAM_GATE_IDLE_BAD)/hold_open.txt
	@grep -m 2 "^sram_gate_tb: 256x64 FAIL idle .* [1-9][0-9]* hold edges in [0-9][0-9][0-9][0-9]* idle cycles" \
	  $(SRAM_GATE_IDLE_BAD)/hold_open/seed$(SRAM_GATE_SEED).log || \
	  { echo "sram-gate-idle-bad: FAIL the open hold gate did not fail a long idle"; exit 1; }
	@if $(call sram_gate_unit,sram-gate-idle-bad/macro_late,$(SRAM_GATE_MACRO_LATE)/rtl,idle,$(SRAM_GATE_SEED)) \
	  > $(SRAM_GATE_IDLE_BAD)/macro_late.txt; then echo "sram-gate-idle-bad: FAIL the late macro gate passed"; exit 1; fi
	@grep -m 3 "^sram_gate_log: FAIL" $(SRAM_GATE_IDLE_BAD)/macro_late.txt
	@log=$(SRAM_GATE_IDLE_BAD)/macro_late/seed$(SRAM_GATE_SEED).log; \
	grep -m 2 "u_256x64\.wrapper\.u_dut\.u_gate_probe: FAIL access .* met a shut macro gate" $$log && \
	grep -m 2 -E "^sram_gate_tb: 256x64 FAIL idle after a (read|write) that ends a spell.*: rdata left" $$log || \
	  { echo "sram-gate-idle-bad: FAIL the late macro gate did not fail the first access after an idle"; exit 1; }
	@echo "sram-gate-idle-bad: PASS the open hold gate and the late macro gate failed, as they must"

# Stretches with test_en high, every edge passed, and the capture cycles after them
sram-gate-scan:
	@$(call sram_gate_unit,sram-gate-scan,rtl,scan,$(SRAM_GATE_SEEDS)) && echo "sram-gate-scan: PASS" || \
	  { echo "sram-gate-scan: FAIL"; exit 1; }

# Show it failing with test_en tied low at the 256x128 hold gate and the 128x64 macro gate
SRAM_GATE_SCAN_BAD = $(SRAM_GATE_BUILD)/sram-gate-scan-bad
sram-gate-scan-bad: $(SRAM_GATE_TEST_TIED)/design.json
	@mkdir -p $(SRAM_GATE_SCAN_BAD)
	@if $(call sram_gate_unit,sram-gate-scan-bad,$(SRAM_GATE_TEST_TIED)/rtl,scan,$(SRAM_GATE_SEED)) \
	  > $(SRAM_GATE_SCAN_BAD)/judge.txt; then echo "sram-gate-scan-bad: FAIL the tied test inputs passed"; exit 1; fi
	@grep -m 3 "^sram_gate_log: FAIL" $(SRAM_GATE_SCAN_BAD)/judge.txt
	@log=$(SRAM_GATE_SCAN_BAD)/seed$(SRAM_GATE_SEED).log; \
	grep "^sram_gate_tb: 256x128 FAIL scan: .* hold edges in" $$log && \
	grep "^sram_gate_tb: 128x64 FAIL scan: .* macro and" $$log && \
	grep -q "^sram_gate_tb: 256x64 done after .* 0 errors$$" $$log || \
	  { echo "sram-gate-scan-bad: FAIL the tied test inputs did not fail where they are tied"; exit 1; }
	@echo "sram-gate-scan-bad: PASS the tied test inputs failed, as they must"

# scan_en of the whole design at the test_en of every wrapper, with the probe in each
sram_gate_shift = ( mkdir -p $(SRAM_GATE_BUILD)/$(1) && \
	printf '%s\n' $(abspath $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(MACRO_MODELS) $(SRAM_GATE_CELLS) \
	  tests/power/sram_gate_probe.sv tests/power/sram_gate_scan_tb.sv) > $(SRAM_GATE_BUILD)/$(1)/files.f || exit 1; \
	echo "$(1): RTL of $(2), scan_en raised after reset"; \
	status=0; $(call simulate_four_state,$(SRAM_GATE_BUILD)/$(1)/files.f,sram_gate_scan_tb,$(SRAM_GATE_SEED),) \
	  > $(SRAM_GATE_BUILD)/$(1)/run.log 2>&1 || status=$$?; \
	$(SRAM_GATE_CHECK) shift $(SRAM_GATE_BUILD)/$(1)/run.log $$status )

sram-gate-shift:
	@$(call sram_gate_shift,sram-gate-shift,rtl) && echo "sram-gate-shift: PASS" || { echo "sram-gate-shift: FAIL"; exit 1; }

# Show it failing with the microcode store's test_en tied low in the sequencer
SRAM_GATE_SHIFT_BAD = $(SRAM_GATE_BUILD)/sram-gate-shift-bad
sram-gate-shift-bad: $(SRAM_GATE_UCODE_TIED)/design.json
	@mkdir -p $(SRAM_GATE_SHIFT_BAD)
	@if $(call sram_gate_shift,sram-gate-shift-bad,$(SRAM_GATE_UCODE_TIED)/rtl) > $(SRAM_GATE_SHIFT_BAD)/judge.txt; then \
	  echo "sram-gate-shift-bad: FAIL the tied microcode store passed"; exit 1; fi
	@grep "^sram_gate_log: FAIL .*u_sequencer\.u_ucode saw test_en high in 0 cycles" $(SRAM_GATE_SHIFT_BAD)/judge.txt || \
	  { cat $(SRAM_GATE_SHIFT_BAD)/judge.txt; echo "sram-gate-shift-bad: FAIL the tied microcode store was not found"; exit 1; }
	@! grep "^sram_gate_log: FAIL .*\.u_" $(SRAM_GATE_SHIFT_BAD)/judge.txt | grep -v "\.u_sequencer\.u_ucode " || \
	  { cat $(SRAM_GATE_SHIFT_BAD)/judge.txt; echo "sram-gate-shift-bad: FAIL other wrappers failed as well"; exit 1; }
	@echo "sram-gate-shift-bad: PASS the tied microcode store failed, as it must"

# The probe in every wrapper over the locked bench's runs. Commas stand for spaces in an entry.
SRAM_GATE_TESTS ?= workload reset,+verilator+rand+reset+2,+seed=3 apb
SRAM_GATE_PERIOD = +period_ns=0.678168

# Whole-design runs in a subshell: $(call sram_gate_design,NAME,RTL_FOLDER,TESTS)
sram_gate_design = ( mkdir -p $(SRAM_GATE_BUILD)/$(1) && \
	printf '%s\n' $(abspath $(call sram_gate_design_files,$(2))) > $(SRAM_GATE_BUILD)/$(1)/files.f || exit 1; \
	failed=0; for entry in $(3); do \
	  plusargs="+test=$$(echo $$entry | tr , ' ')"; \
	  log=$(SRAM_GATE_BUILD)/$(1)/$${entry%%,*}.log; \
	  echo "$(1): RTL of $(2), $$plusargs"; \
	  status=0; $(call simulate_four_state,$(SRAM_GATE_BUILD)/$(1)/files.f,fecht_dpd_tb,$(SRAM_GATE_SEED),$$plusargs $(SRAM_GATE_PERIOD)) \
	    > $$log 2>&1 || status=$$?; \
	  $(SRAM_GATE_CHECK) design $$log $$status || failed=1; \
	done; exit $$failed )

sram-gate-design:
	@$(call sram_gate_design,sram-gate-design,rtl,$(SRAM_GATE_TESTS)) && echo "sram-gate-design: PASS" || \
	  { echo "sram-gate-design: FAIL"; exit 1; }

# Show the probe failing on the 256x64 macro gate enabled by ce of the cycle before
SRAM_GATE_DESIGN_BAD = $(SRAM_GATE_BUILD)/sram-gate-design-bad
sram-gate-design-bad: $(SRAM_GATE_MACRO_LATE)/design.json
	@mkdir -p $(SRAM_GATE_DESIGN_BAD)
	@if $(call sram_gate_design,sram-gate-design-bad,$(SRAM_GATE_MACRO_LATE)/rtl,workload) \
	  > $(SRAM_GATE_DESIGN_BAD)/judge.txt; then echo "sram-gate-design-bad: FAIL the late macro gate passed"; exit 1; fi
	@grep -m 3 "^sram_gate_log: FAIL" $(SRAM_GATE_DESIGN_BAD)/judge.txt
	@grep -m 4 "u_gate_probe: FAIL access .* met a shut macro gate" $(SRAM_GATE_DESIGN_BAD)/workload.log || \
	  { echo "sram-gate-design-bad: FAIL the probe did not see an access meet a shut gate"; exit 1; }
	@echo "sram-gate-design-bad: PASS the late macro gate failed, as it must"
