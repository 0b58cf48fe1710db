include = "signoff/cdm_cancel.limits.toml"
design = "designs/cdm_cancel.json"

[files]
synth = "build/flow/cdm_cancel/results/asap7/cdm_cancel/base/1_2_yosys.v"
odb = "build/flow/cdm_cancel/results/asap7/cdm_cancel/base/6_final.odb"
gds = "build/flow/cdm_cancel/results/asap7/cdm_cancel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_cancel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_cancel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by location after placement; the RTL ties scan_out low"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
