include = ["signoff/cdm_top.limits.toml", "signoff/cdm_top.bumps.toml"]
design = "designs/cdm_top_eco.json"
patience = 4

# The top's netlist is the frozen one, and its database the frozen one read
# with the ECO lane's views.
[files]
synth = "build/eco/cdm_top/results/asap7/cdm_top/eco/1_2_yosys.v"
odb = "build/eco/cdm_top/results/asap7/cdm_top/eco/6_final.odb"
gds = "build/eco/cdm_top/results/asap7/cdm_top/eco/6_final.gds"

[frozen]
start = "build/eco/cdm_top/results/asap7/cdm_top/eco/eco_0_frozen.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree", "netlist"]
except = []
reason = "the change lies inside the lanes, behind ports and a view outline that stay as they were, so the top adds, resizes and moves no cell"

[[mode]]
name = "func"
sdc = ["constraints/cdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by location after placement; the RTL ties the top's own scan_out bits low"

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

[[macro]]
name = "cdm_lane"
lef = "build/eco/views/cdm_lane/cdm_lane.lef"
gds = "build/eco/cdm_lane/results/asap7/cdm_lane/eco/6_final.gds"
lib = { slow = "build/eco/views/cdm_lane/cdm_lane_slow.lib", typical = "build/eco/views/cdm_lane/cdm_lane_typical.lib", fast = "build/eco/views/cdm_lane/cdm_lane_fast.lib" }

[[macro]]
name = "cdm_cancel"
lef = "build/views/cdm_cancel/cdm_cancel.lef"
gds = "build/flow/cdm_cancel/results/asap7/cdm_cancel/base/6_final.gds"
lib = { slow = "build/views/cdm_cancel/cdm_cancel_slow.lib", typical = "build/views/cdm_cancel/cdm_cancel_typical.lib", fast = "build/views/cdm_cancel/cdm_cancel_fast.lib" }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave returns only OKAY and SLVERR, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the low two address bits are ignored, as the interface states"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# HAND-OFF VIEWS
# The committed abstract and timing views of the ECO top (views/) are those
# that make views-eco writes from this database.
[[rebuilt]]
committed = "views/cdm_top_eco/*.lib"
built = "build/handoff/eco/cdm_top/*.lib"

[[rebuilt]]
committed = "views/cdm_top_eco/*.lef"
built = "build/handoff/eco/cdm_top/*.lef"
