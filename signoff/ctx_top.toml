include = "signoff/ctx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ctx_top/synth/ctx_top.v"
def = "build/ctx_top/6_eco.def"
gds = "build/ctx_top/6_final.gds"

# the workload's activity gives power; pclk runs at the constraints' 10 ns there, not at four core periods
[power]
workload = "test=workload +pclk_ns=10"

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

# clock-domain crossings of the APB registers, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.done_toggle", "u_regs.done_seen", "u_regs.busy_core", "u_apb_rst.stage2"]
reason = "four-phase handshake of an APB access to a core register; the CTU-done toggle and its seen copy returned to the core, which flips the toggle again only once the copy matches it, so each flip holds for the synchronizer's two edges however close the CTU ends come, and later ends wait in the core; the busy flag; and the APB reset into the core, which returns the toggle to 0 with the pclk side; each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_reg", "u_regs.request_write", "u_regs.request_data"]
reason = "address, direction and data of an access, held in the pclk domain from before the request rises until the acknowledge is seen, and taken in the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_core", "u_regs.error_core"]
reason = "read data and error of an access, held in the core domain while the acknowledge is high, and taken in pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "u_core_rst.stage2"]
reason = "asynchronous assertion of the three reset synchronizers, whose release is synchronized in their own domain; the core reset also clears its pclk copy, which the register block reads only through a further two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan chain data from the top's scan inputs, which in func mode reaches only scan inputs that scan_en holds unselected, and is timed on its chain's clock in shift mode; the partitions' chain outputs have arcs in their views and are timed as synchronous"
