include = "signoff/pqs.limits.toml"
design = "design.json"
patience = 4

# the flow folder under build/; -D flow=NAME judges another build
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth.v"
odb = "build/$flow/final.odb"
gds = "build/$flow/final.gds"

# modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["constraints/pqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pqs_capture.sdc"]

# scan ports carry test-mode budgets in func mode too, so that every port of
# the one flow SDC is constrained; case analysis holds scan_en and test_mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# fakeram macros with our own models: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement; the RTL has only the ports"

[power]
workload = "test=workload,seed=1"

# clock-domain crossings: one request and acknowledge handshake between hclk
# and clk, with the transfer's fields held on the sending side until the
# other side has seen the handshake
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage_q"]
modes = ["func"]
reason = "the core reset's assertion and release are both synchronized to clk by two flops"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset_sync.stage_q"]
modes = ["func"]
reason = "the bus reset's assertion and release are both synchronized to hclk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.config_request", "u_config.config_acknowledge", "u_config.core_in_reset"]
reason = "request and acknowledge levels of the four-phase configuration handshake, and the core's reset state that the slave answers with an error, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.config_address", "u_ahb_slave.config_write", "u_ahb_slave.config_write_data"]
to = ["u_config.capture_address_q", "u_config.capture_write_q", "u_config.capture_data_q"]
reason = "held by hclk from the request until the acknowledge returns, and captured by clk only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.config_read_data", "u_config.config_error"]
reason = "held by clk from the acknowledge until the request falls, and taken by hclk only after the synchronized acknowledge rises"

# reserved register bits and AHB-Lite signals that the slave does not use
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[15]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "these read-data bits are zero in every register, ID included (interface specification, register map)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers single transfers only; bursts and protection are ignored, and SEQ is taken as NONSEQ (interface specification, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has these bits; writes to them are ignored (interface specification, register map)"
