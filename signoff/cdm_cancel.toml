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

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.200]
output_ns = [-0.020, 0.160]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.240]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.240]
output_ns = [-0.020, 0.200]

[[timing.port]]
name = "smp_*"
output_ns = [-0.020, 0.540]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.220]
output_ns = [-0.020, 0.490]

[[timing.port]]
name = "amp_*"
input_ns = [0.0, 0.280]

[[timing.port]]
name = "amp_rd_valid"
output_ns = [-0.020, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [-0.020, 0.390]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.300]
output_ns = [-0.020, 4.300]

# The bench runs the whole top, so every macro of the design needs its model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
