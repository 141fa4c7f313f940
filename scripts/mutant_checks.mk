# Checks of sign-off survivors

MUTANT_BUILD ?= $(BUILD)/mutant_checks
MUTANT_SEED ?= 1
MUTANT_BENCH = $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix tb/,fecht_dpd_tb_pkg.sv lane_source.sv fecht_dpd_tb.sv)

.PHONY: mac-accumulate mac-accumulate-bad

# Run the workload with the RTL's own assertions, which the mutant draw leaves out
# The accumulate assertion of every MAC lane must hold.
mac-accumulate:
	@mkdir -p $(MUTANT_BUILD)/mac_accumulate
	@printf '%s\n' $(abspath $(RTL_FILES) $(MUTANT_BENCH)) > $(MUTANT_BUILD)/mac_accumulate/files.f
	@echo "mac-accumulate: +test=workload, seed $(MUTANT_SEED)"
	@status=0; $(call simulate_four_state,$(MUTANT_BUILD)/mac_accumulate/files.f,fecht_dpd_tb,$(MUTANT_SEED),+test=workload +period_ns=0.678168) \
	  > $(MUTANT_BUILD)/mac_accumulate/run.log 2>&1 || status=$$?; \
	if [ $$status != 0 ] || [ "$$(grep '^BENCH' $(MUTANT_BUILD)/mac_accumulate/run.log | tail -1)" != "BENCH PASS" ] \
	  || grep -q "accumulate_one_cycle" $(MUTANT_BUILD)/mac_accumulate/run.log; then \
	  tail -10 $(MUTANT_BUILD)/mac_accumulate/run.log; echo "mac-accumulate: FAIL (exit $$status)"; exit 1; fi
	@echo "mac-accumulate: PASS"

# Show the check failing on lane 1's acc0 clock gate fed with the inverted clock
# The patch is survivor 21 of the draw with --seed 97 on release 2.1's RTL.
# That accumulator then loads half a cycle early, which no port shows.
MAC_BAD_SOURCE = $(MUTANT_BUILD)/mac_accumulate_bad/source
mac-accumulate-bad:
	@rm -rf $(MAC_BAD_SOURCE)
	@mkdir -p $(MAC_BAD_SOURCE)
	@cp -r rtl $(MAC_BAD_SOURCE)/
	@patch -s -p1 -d $(MAC_BAD_SOURCE) < tests/cases/mac_lane1_acc0_clock_inverted.patch
	@printf '%s\n' $(abspath $(patsubst rtl/%,$(MAC_BAD_SOURCE)/rtl/%,$(RTL_FILES)) $(MUTANT_BENCH)) \
	  > $(MUTANT_BUILD)/mac_accumulate_bad/files.f
	@echo "mac-accumulate-bad: +test=workload, seed $(MUTANT_SEED), lane 1's acc0 gate on the inverted clock"
	@status=0; $(call simulate_four_state,$(MUTANT_BUILD)/mac_accumulate_bad/files.f,fecht_dpd_tb,$(MUTANT_SEED),+test=workload +period_ns=0.678168) \
	  > $(MUTANT_BUILD)/mac_accumulate_bad/run.log 2>&1 || status=$$?; \
	if [ $$status = 0 ]; then echo "mac-accumulate-bad: FAIL the inverted gate clock passed"; exit 1; fi; \
	if ! grep -q "g_lane\[1\]\.u_lane\.accumulate_one_cycle" $(MUTANT_BUILD)/mac_accumulate_bad/run.log; then \
	  tail -10 $(MUTANT_BUILD)/mac_accumulate_bad/run.log; \
	  echo "mac-accumulate-bad: FAIL the run failed, but not on lane 1's accumulate assertion"; exit 1; fi
	@grep -c "g_lane\[1\]\.u_lane\.accumulate_one_cycle" $(MUTANT_BUILD)/mac_accumulate_bad/run.log \
	  | sed 's/^/mac-accumulate-bad: lane 1 accumulate assertion failures: /'
	@echo "mac-accumulate-bad: PASS the inverted gate clock failed, as it must"
