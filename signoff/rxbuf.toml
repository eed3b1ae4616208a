include = "signoff/rxbuf.limits.toml"
design = "designs/rxbuf.json"
patience = 4

[files]
synth = "build/rxbuf/synth.v"
def = "build/rxbuf/final.def"
gds = "build/rxbuf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbuf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "rxbuf_lane"
lef = "build/rxbuf_lane/views/rxbuf_lane.lef"
gds = "build/rxbuf_lane/final.gds"
lib = { slow = "build/rxbuf_lane/views/rxbuf_lane_ss.lib", typical = "build/rxbuf_lane/views/rxbuf_lane_tt.lib", fast = "build/rxbuf_lane/views/rxbuf_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after a first global placement"

# Port budgets of this level beyond the locked ones
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
