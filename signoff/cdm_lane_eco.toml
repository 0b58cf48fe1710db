include = "signoff/cdm_lane.limits.toml"
design = "designs/cdm_lane_eco.json"

# The lane resynthesized from the patched tree, and the ECO's own database.
[files]
synth = "build/eco/synth/results/asap7/cdm_lane/base/1_2_yosys.v"
odb = "build/eco/cdm_lane/results/asap7/cdm_lane/eco/6_final.odb"
gds = "build/eco/cdm_lane/results/asap7/cdm_lane/eco/6_final.gds"

# The netlist and the logic are not kept: the change itself gives cfg_rdata[7:0]
# a new read multiplexer and moves the loads of the power unit's registers to
# the delayed outputs.
[frozen]
start = "build/eco/cdm_lane/results/asap7/cdm_lane/eco/eco_0_frozen.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["u_config/u_gain_table/*", "u_power/u_gain_scale/*", "eco_*"]
reason = "the gain table, the gain scaling, the read multiplexer, their clock branch, scan entry and repair buffers are new cells in the keep-out strip"

# TARGETS OF THE CHANGE
# The integration keeps one bin a cycle and the gate period and loop their
# limits with the two added stages, and the new logic fits the strip beside
# the integration macro: at most 3,500 cells on the frozen lane's 46,129
# (lane-15).
[[goal]]
figure = "bench_gate_cycles"
max = 15200

[[goal]]
figure = "bench_loop_cycles"
max = 200

[[goal]]
figure = "placed_cells"
max = 49629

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

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.390]
output_ns = [-0.020, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.510]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.470]

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.540]

[[timing.port]]
name = "pwr_*"
output_ns = [-0.020, 0.360]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [-0.020, 0.390]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.300]
output_ns = [-0.020, 4.300]

# HAND-OFF VIEWS
# The committed abstract and timing views of the ECO lane (views/) are those
# that make views-eco writes from this database.
[[rebuilt]]
committed = "views/cdm_lane_eco/*.lib"
built = "build/handoff/eco/cdm_lane/*.lib"

[[rebuilt]]
committed = "views/cdm_lane_eco/*.lef"
built = "build/handoff/eco/cdm_lane/*.lef"
