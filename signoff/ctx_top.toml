include = "signoff/ctx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ctx_top/synth/ctx_top.v"
def = "build/ctx_top/5_route.def"
gds = "build/ctx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ctx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ctx_top.shift.sdc"]

# ports without a locked budget: scan in func, every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "ctx_lane"
lef = "build/ctx_lane/views/ctx_lane.lef"
lib = { slow = "build/ctx_lane/views/ctx_lane_ss.lib", typical = "build/ctx_lane/views/ctx_lane_tt.lib", fast = "build/ctx_lane/views/ctx_lane_ff.lib" }

[[macro]]
name = "ctx_store"
lef = "build/ctx_store/views/ctx_store.lef"
lib = { slow = "build/ctx_store/views/ctx_store_ss.lib", typical = "build/ctx_store/views/ctx_store_tt.lib", fast = "build/ctx_store/views/ctx_store_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]
