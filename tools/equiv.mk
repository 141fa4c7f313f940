# Equivalence of the last netlist with the RTL

EQUIV_NETLIST ?= $(if $(ROUTED_NETLIST),$(ROUTED_NETLIST),$(SYNTH_NETLIST))
EQUIV_BUILD ?= $(BUILD)/equiv
EQUIV_JOB = tools/equiv/fecht_dpd.yaml
EQUIV_LIBS = $(LAYOUT_SLOW_LIBS) $(MACRO_LIBS)
EQUIV_HINTS = $(EQUIV_BUILD)/in/stages/hints.lec
EQUIV_REFERENCE = $(EQUIV_BUILD)/in/ref.v

# The RTL ties scan_out to zero and the stitched chains drive it. The port is
# taken off both designs, and the job holds scan_en at 0.
EQUIV_REMOVED_PORT = scan_out

.PHONY: equiv

# Repeat the synthesis with its inner stages, which guide the search
# The wrapper sources the flow's own script, so the options stay the same.
# A metal-only change keeps the netlist of the base RTL, so its stages
# come from that RTL (EQUIV_STAGE_FILES), not from the patched one.
EQUIV_STAGE_FILES ?= $(RTL_FILES)
$(EQUIV_HINTS): GATESYN := EQUIV_STAGES=$(abspath $(dir $(EQUIV_HINTS))) $(GATESYN) tools/equiv/stages.tcl
$(EQUIV_HINTS): override RTL_FILES := $(EQUIV_STAGE_FILES)
$(EQUIV_HINTS): $(EQUIV_STAGE_FILES) constraints/fecht_dpd.sdc tools/synth.tcl tools/equiv/stages.tcl
	@echo "Equivalence: synthesis with stages into $(dir $@)"
	@rm -rf $(dir $@)
	$(call synthesize,$(EQUIV_BUILD)/synth/fecht_dpd.v,$(EQUIV_BUILD)/synth)

# Write the RTL as a flat reference
$(EQUIV_REFERENCE): $(RTL_FILES)
	@echo "Equivalence: reference from $(words $(RTL_FILES)) files"
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top fecht_dpd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVED_PORT) \
	  --findings $@.findings -o $@ $(RTL_FILES) > $(EQUIV_BUILD)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }

# Prove the netlist against the reference
# The checker refuses inputs in its working folder and any path through a
# link, so it runs in the real build folder with its inputs under in/.
equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(EQUIV_HINTS)
	@echo "Equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_BUILD)/out
	@mkdir -p $(EQUIV_BUILD)/in $(EQUIV_BUILD)/out
	perl -0pe 's/(module\s+fecht_dpd\s*\([^;]*?),\s*$(EQUIV_REMOVED_PORT)\b/$$1/s; s/^(\s*)output(\s[^;]*\b$(EQUIV_REMOVED_PORT)\s*;)/$$1wire$$2/m' \
	  $(EQUIV_NETLIST) > $(EQUIV_BUILD)/in/net.v
	{ cat $(EQUIV_JOB); \
	  printf "'%s', " $(EQUIV_LIBS) | sed "s/^/liberty_files: [/; s/, $$/]\n/"; \
	  echo "threads: $(TOOL_THREADS)"; } > $(EQUIV_BUILD)/job.yaml
	cd $(EQUIV_BUILD) && cd "$$(pwd -P)" && $(EQUIV_RUN) job.yaml > out/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" out/run.log; \
	  if [ $$status -ne 0 ]; then tail -20 out/run.log; echo "Equivalence: failed with exit $$status"; exit 1; fi
	@echo "Equivalence: passed, report in $(EQUIV_BUILD)/out/report.json"

# Prove two netlists equal, register by register
# The golden is a netlist of the same RTL, so no stages are needed.
EQUIV_GOLDEN_NETLIST ?=
EQUIV_NETLISTS_JOB = tools/equiv/netlists.yaml
EQUIV_PORT_TO_WIRE = perl -0pe 's/(module\s+fecht_dpd\s*\([^;]*?),\s*$(EQUIV_REMOVED_PORT)\b/$$1/s; \
	s/^(\s*)output(\s[^;]*\b$(EQUIV_REMOVED_PORT)\s*;)/$$1wire$$2/m'

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_GOLDEN_NETLIST) $(EQUIV_NETLIST)
	@test -n "$(EQUIV_GOLDEN_NETLIST)" || { echo "Equivalence: no golden netlist"; exit 1; }
	@echo "Equivalence: $(EQUIV_NETLIST) against $(EQUIV_GOLDEN_NETLIST), register by register"
	@rm -rf $(EQUIV_BUILD)/out
	@mkdir -p $(EQUIV_BUILD)/in $(EQUIV_BUILD)/out
	$(EQUIV_PORT_TO_WIRE) $(EQUIV_GOLDEN_NETLIST) > $(EQUIV_BUILD)/in/golden.v
	$(EQUIV_PORT_TO_WIRE) $(EQUIV_NETLIST) > $(EQUIV_BUILD)/in/candidate.v
	{ cat $(EQUIV_NETLISTS_JOB); \
	  printf "'%s', " $(EQUIV_LIBS) | sed "s/^/liberty_files: [/; s/, $$/]\n/"; \
	  echo "threads: $(TOOL_THREADS)"; } > $(EQUIV_BUILD)/job.yaml
	cd $(EQUIV_BUILD) && cd "$$(pwd -P)" && $(EQUIV_RUN) job.yaml > out/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" out/run.log; \
	  if [ $$status -ne 0 ]; then tail -20 out/run.log; echo "Equivalence: failed with exit $$status"; exit 1; fi
	@echo "Equivalence: passed, report in $(EQUIV_BUILD)/out/report.json"
