# Lane unit benches

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane
SEED ?= 1
RTL := $(addprefix $(ROOT)/rtl/,dpd_sync.sv dpd_reset_sync.sv dpd_elastic_buffer.sv dpd_lane_rx.sv dpd_deskew.sv)
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 4

.PHONY: all lane link vectors clean

all: lane link

vectors: $(BUILD)/lane_in.hex

$(BUILD)/lane_in.hex: make_vectors.py lane_stream.py $(ROOT)/model/link_rx.py
	python3 make_vectors.py $(BUILD)

$(BUILD)/lane/Vtb_lane_rx: tb_lane_rx.sv $(RTL) $(BUILD)/lane_in.hex
	verilator $(VERILATOR_FLAGS) --top-module tb_lane_rx -Mdir $(BUILD)/lane -I$(BUILD) $(RTL) tb_lane_rx.sv

$(BUILD)/link/Vtb_link: tb_link.sv $(RTL)
	verilator $(VERILATOR_FLAGS) --top-module tb_link -Mdir $(BUILD)/link $(RTL) tb_link.sv

# Check one receiver against the model
lane: $(BUILD)/lane/Vtb_lane_rx
	$< +vectors=$(BUILD)

# Check four lanes and the deskew through resets, phases, offsets and faults
link: $(BUILD)/link/Vtb_link $(BUILD)/lane_in.hex
	$< +vectors=$(BUILD) +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)
