# Sign-off of the beam partition, one layout for all four places, portrait derivative at 1.1 GHz (the same layout as the 1.0 GHz grade's)
# Feed points of the drop analysis: the via sites where the top lands its M7 pairs
include = ["signoff/fde_beam_portrait_1g1.limits.toml", "signoff/fde_beam.feeds.toml"]
design = "designs/fde_beam.json"

# Power of the workload run at this grade's clocks: clk at 0.909 ns and hclk at 2.0 ns, the
# specification's fabric clock at both grades
[power]
workload = "test=workload +period_ns=0.909 +hclk_period_ns=2.0"
# The drop is judged with the specification's estimate of each SRAM's power at 1.1 GHz added
# to what its view gives, so that no gated macro counts for less than the estimate. The
# block's own power is power_mw less these additions.
macro_mw.fakeram7_128x64 = 1.65
macro_mw.fakeram7_64x28 = 0.88

[files]
synth = "build/fde_beam/synth/fde_beam.v"
def = "build/fde_beam/final.def"
gds = "build/fde_beam/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1g1.sdc", "constraints/fde_beam.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g1.sdc", "constraints/fde_beam.sdc"]

# Port budgets of the 1.1 GHz grade, derived in the specification's section on budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.659]
output_ns = [0.0, 0.659]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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

# Scan is added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
