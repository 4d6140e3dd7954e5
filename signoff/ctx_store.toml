include = "signoff/ctx_store.limits.toml"
design = "designs/ctx_store.json"

[files]
synth = "build/ctx_store/synth/ctx_store.v"
def = "build/ctx_store/5_route.def"
gds = "build/ctx_store/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ctx_store.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ctx_store.shift.sdc"]

# partition budgets, derived in the floorplan document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the store has no clock gate, so test_mode reaches no cell; it stays a port so that every partition has the same scan controls"

# restore passes with masks that the top cannot ask for yet, against contents written by saves and initial states
[[extra_bench]]
top = "ctx_store_tb"
files = ["tb/ctx_store_tb.sv"]
plusargs = ["+seed=1"]
