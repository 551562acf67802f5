# Sign-off of the top of the portrait derivative, with the partitions as hardened blocks, at 1.1 GHz
# (the same layouts as the 1.0 GHz grade's)
include = "signoff/fde_top_portrait_1g1.limits.toml"
design = "design.json"
patience = 3

# Ports, pins, pin order and outline held to release 3.0's routed top, whose outline and pins
# flow/outline_def.py wrote with the checksum of the DEF they came from
[frozen]
start = "signoff/fde_top-3.0.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power of the workload run at this grade's clocks: clk at 0.909 ns and hclk at 2.0 ns, the
# specification's fabric clock at both grades
[power]
workload = "test=workload +period_ns=0.909 +hclk_period_ns=2.0"
# The drop is judged with the specification's estimate of each SRAM's power at 1.1 GHz added
# to what its view gives, so that no gated macro counts for less than the estimate. The
# block's own power is power_mw less these additions.
macro_mw.fakeram_256x64 = 1.65

[files]
synth = "build/fde_top/synth/fde_top.v"
def = "build/fde_top/final.def"
gds = "build/fde_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1g1.sdc", "constraints/fde_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g1.sdc", "constraints/fde_top.sdc"]

# Ports that the specification gives no limit
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "hresetn"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in functional mode carry the chains' ends only
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Stream, loop-back and fabric ports keep their functional budgets while scan shifts
[[timing.port]]
name = "bin*"
modes = ["shift"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bout*"
modes = ["shift"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lpbk_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Kit SRAMs, with the project's models
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Hardened partitions, with the views of their own layouts and their sign-off at 1.1 GHz
[[macro]]
name = "fde_beam"
lef = "build/views/fde_beam/fde_beam.lef"
gds = "build/fde_beam/final.gds"
report = "build/signoff/fde_beam_portrait_1g1/report.json"
lib = { slow = "build/views/fde_beam/fde_beam.lib", typical = "build/views/fde_beam/fde_beam_typical.lib", fast = "build/views/fde_beam/fde_beam_fast.lib" }

[[macro]]
name = "fde_adapt"
lef = "build/views/fde_adapt/fde_adapt.lef"
gds = "build/fde_adapt/final.gds"
report = "build/signoff/fde_adapt_portrait_1g1/report.json"
lib = { slow = "build/views/fde_adapt/fde_adapt.lib", typical = "build/views/fde_adapt/fde_adapt_typical.lib", fast = "build/views/fde_adapt/fde_adapt_fast.lib" }

# Scan is added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings, judged in functional mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "asynchronous resets, asserted at once and released through fde_reset_sync in each clock domain"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_handshake.request", "u_handshake.ack"]
reason = "four-phase handshake of the register crossing, two flops on each side"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_handshake.request_data", "u_handshake.response_data"]
reason = "held while the request or the acknowledge stands, loaded only once its synchronized edge is seen"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_frame.run"]
reason = "initialization done, a level that stays high until the next sample-domain reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn", "u_handshake.request", "u_handshake.ack", "u_handshake.request_data", "u_handshake.response_data", "u_frame.run"]
reason = "while scan shifts, the scan multiplexers feed every synchronizer stage from its own chain, which never mixes clk and hclk; a capture pulses clk and hclk in separate cycles or masks the crossing's capture registers (integration notes, Scan)"

# scan_mode has no function: every reset below the synchronizers is synchronous
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the scan protocol's test-mode pin, kept for the chip's test controller; scan controls the synchronous resets directly"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: IDLE and BUSY both mean no transfer, NONSEQ and SEQ both a transfer, so the slave reads htrans[1] alone"
