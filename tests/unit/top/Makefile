# Top, capture and register block unit benches

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/top
SEED ?= 1
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--x-assign unique --x-initial unique -j 4

include $(ROOT)/tools/tools.mk

MODELS := $(wildcard $(ROOT)/models/*.sv)
CAPTURE_RTL := $(addprefix $(ROOT)/rtl/,dpd_capture.sv dpd_sram_256x64.sv dpd_sram_256x128.sv dpd_clock_gate.sv)
APB_RTL := $(addprefix $(ROOT)/rtl/,dpd_apb.sv dpd_apb_bridge.sv dpd_regs.sv dpd_sync.sv dpd_reset_sync.sv)
TOP_RTL := $(wildcard $(ROOT)/rtl/*.sv)

.PHONY: all capture apb top four-state slip clean

all: capture apb top four-state slip

$(BUILD)/capture/Vcapture_tb: capture_tb.sv icg_model.sv $(CAPTURE_RTL) $(MODELS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module capture_tb -Mdir $(@D) $^

$(BUILD)/apb/Vapb_tb: apb_tb.sv $(APB_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module apb_tb -Mdir $(@D) $^

$(BUILD)/top/Vtop_tb: top_tb.sv icg_model.sv $(TOP_RTL) $(MODELS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module top_tb -Mdir $(@D) $^

# Run each bench from a random start state
capture: $(BUILD)/capture/Vcapture_tb
	$< +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(BUILD)/capture.log
	grep -q "^BENCH PASS" $(BUILD)/capture.log

apb: $(BUILD)/apb/Vapb_tb
	$< +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(BUILD)/apb.log
	grep -q "^BENCH PASS" $(BUILD)/apb.log

top: $(BUILD)/top/Vtop_tb
	$< +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(BUILD)/top.log
	grep -q "^BENCH PASS" $(BUILD)/top.log

# Run the three benches in four states, with the kit's clock gate model
four-state:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(SIMULATE) --top capture_tb --seed $(SEED) $(abspath capture_tb.sv) $(CAPTURE_RTL) $(MODELS) \
		$(CELL_MODELS) | tee $(BUILD)/capture_4s.log
	grep -q "^BENCH PASS" $(BUILD)/capture_4s.log
	cd $(ROOT) && $(SIMULATE) --top apb_tb --seed $(SEED) $(abspath apb_tb.sv) $(APB_RTL) | tee $(BUILD)/apb_4s.log
	grep -q "^BENCH PASS" $(BUILD)/apb_4s.log
	cd $(ROOT) && $(SIMULATE) --top top_tb --seed $(SEED) $(abspath top_tb.sv) $(TOP_RTL) $(MODELS) \
		$(CELL_MODELS) | tee $(BUILD)/top_4s.log
	grep -q "^BENCH PASS" $(BUILD)/top_4s.log

# Expect the windows a cycle late and every read inverted: both benches must fail
slip: $(BUILD)/capture/Vcapture_tb $(BUILD)/apb/Vapb_tb
	$(BUILD)/capture/Vcapture_tb +slip > $(BUILD)/capture_slip.log || true
	! grep -q "^BENCH PASS" $(BUILD)/capture_slip.log
	$(BUILD)/apb/Vapb_tb +flip > $(BUILD)/apb_flip.log || true
	! grep -q "^BENCH PASS" $(BUILD)/apb_flip.log
	@echo "slip: both benches failed as they should"

clean:
	rm -rf $(BUILD)
