include = "signoff/dateline_lane.limits.toml"
design = "designs/dateline_lane.json"

[files]
synth = "build/dateline_lane/synth.v"
odb = "build/dateline_lane/final.odb"
gds = "build/dateline_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dateline_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dateline_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted on the placed database"

# Lane port budgets: every lane port meets a top channel register, and half
# the period outside the lane covers the top's register, its channel wire and
# the clock offset (derived in flow/sdc/dateline_lane.func.sdc)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
