include = "signoff/fecht_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fecht_dpd.v"
def = "build/flow/final/fecht_dpd.def"
gds = "build/flow/final/fecht_dpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/fecht_dpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fecht_dpd.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Drivers and loads of every port, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["lane0_data*", "lane0_header*", "lane0_valid", "lane1_data*", "lane1_header*", "lane1_valid", "lane2_data*", "lane2_header*", "lane2_valid", "lane3_data*", "lane3_header*", "lane3_valid"]
modes = ["shift"]
input_ns = [0.0, 0.950]

[[timing.port]]
name = ["ref_data*", "ref_valid", "coef_data*", "coef_addr*", "coef_valid", "coef_ready"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["release_pulse"]
modes = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports, each at 40% of its chain's clock period in func mode
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]"]
modes = ["func"]
input_ns = [0.0, 0.2712]
output_ns = [0.0, 0.2712]

[[timing.port]]
name = ["scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]"]
modes = ["func"]
input_ns = [0.0, 1.085]
output_ns = [0.0, 1.085]

[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, and the APB port has no byte strobes, so the two low address bits select nothing"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_bridge.req_toggle", "u_apb.u_regs.ack_toggle", "u_apb.u_regs.irq_level", "u_lane*.aligned", "u_lane*.u_buffer.event_toggle", "u_lane*.u_buffer.read_gray", "u_lane*.u_buffer.write_gray"]
reason = "Gray pointers that step by one, the APB request and answer toggles, and single-bit levels, each into a dpd_sync of three core_clk or two lane or pclk stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage"]
reason = "an outside pin, asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "an outside pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane*_rst_n"]
to = ["g_lane[*].u_lane_reset_sync.stage"]
reason = "outside pins, each asserted asynchronously and released through its lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane_reset_sync.retime[1]", "u_core_reset_sync.retime[1]", "u_pclk_reset_sync.retime[1]"]
reason = "each domain's synchronized reset, passed to the far side of its crossings as a status level through a dpd_sync there, so that the far side ignores pointers and toggles during the reset"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_buffer.slot_word"]
to = ["u_lane*.u_buffer.rd_lap_ok", "u_lane*.u_buffer.rd_word"]
reason = "elastic-buffer words, read only once the synchronized write pointer shows them written, at least three core cycles after the write"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_bridge.req_write", "u_apb.u_bridge.req_wdata", "u_apb.u_bridge.req_addr"]
to = ["u_apb.u_regs.cmd_write", "u_apb.u_regs.cmd_wdata", "u_apb.u_regs.cmd_addr"]
reason = "the APB request held in pclk, loaded by the core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.ack_err", "u_apb.u_regs.ack_rdata"]
to = ["u_apb.u_bridge.pslverr", "u_apb.u_bridge.prdata"]
reason = "the answer held in core_clk, loaded in pclk when the synchronized acknowledge toggle changes"

# Release 2.1's own target: the workload's power at most 115 mW, about 21% below release 2.0's 145.3 mW
[[goal]]
figure = "power_mw"
max = 115
