include = "signoff/cdm_lane.limits.toml"
design = "designs/cdm_lane.json"

[files]
synth = "build/flow/cdm_lane/results/asap7/cdm_lane/base/1_2_yosys.v"
odb = "build/flow/cdm_lane/results/asap7/cdm_lane/base/6_final.odb"
gds = "build/flow/cdm_lane/results/asap7/cdm_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by location after placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
