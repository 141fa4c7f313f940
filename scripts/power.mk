# Power figures of a sign-off run and the SRAM access duty

POWER_BUILD ?= $(BUILD)/power
POWER_RUN ?= $(BUILD)/signoff/full
POWER_BEFORE ?=
DUTY_SEED ?= 1
DUTY_FILES = $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix tb/,fecht_dpd_tb_pkg.sv lane_source.sv fecht_dpd_tb.sv)

.PHONY: sram-duty sram-duty-bad power-report

# Count each macro's reads and writes over the workload test
sram-duty:
	@mkdir -p $(POWER_BUILD)/duty
	@printf '%s\n' $(abspath $(DUTY_FILES) tests/power/sram_duty_probe.sv) > $(POWER_BUILD)/duty/files.f
	@echo "sram-duty: +test=workload, seed $(DUTY_SEED)"
	@$(call simulate_four_state,$(POWER_BUILD)/duty/files.f,fecht_dpd_tb,$(DUTY_SEED),+test=workload) \
	  > $(POWER_BUILD)/duty/workload.log 2>&1 || { tail -5 $(POWER_BUILD)/duty/workload.log; echo "sram-duty: FAIL"; exit 1; }
	@$(PYTHON) scripts/power_report.py /dev/null --duty $(POWER_BUILD)/duty/workload.log --duty-only
	@echo "sram-duty: PASS"

# Show the duty count failing on a run without the probe
sram-duty-bad:
	@mkdir -p $(POWER_BUILD)/duty_bad
	@printf '%s\n' $(abspath $(DUTY_FILES)) > $(POWER_BUILD)/duty_bad/files.f
	@$(call simulate_four_state,$(POWER_BUILD)/duty_bad/files.f,fecht_dpd_tb,$(DUTY_SEED),+test=workload) \
	  > $(POWER_BUILD)/duty_bad/workload.log 2>&1 || true
	@if $(PYTHON) scripts/power_report.py /dev/null --duty $(POWER_BUILD)/duty_bad/workload.log --duty-only; then \
	  echo "sram-duty-bad: FAIL a run without the probe passed"; exit 1; \
	else echo "sram-duty-bad: PASS the run without the probe failed, as it must"; fi

# Power by kind, unit and macro of a sign-off run, beside an earlier one if given
power-report:
	@mkdir -p $(POWER_BUILD)
	@$(PYTHON) scripts/power_report.py $(POWER_RUN) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	  $(if $(wildcard $(POWER_BUILD)/duty/workload.log),--duty $(POWER_BUILD)/duty/workload.log) \
	  | tee $(POWER_BUILD)/power_report.rst
