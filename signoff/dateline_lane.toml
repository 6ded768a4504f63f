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
