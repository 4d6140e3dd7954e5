include = "signoff/ctx_top.limits.toml"
design = "design.json"
patience = 3

# B0's layout is A0's with spare cells connected; its synthesis is the patched RTL's, which no layout takes
[files]
synth = "build/b0/ctx_top/synth/ctx_top.v"
def = "build/b0/ctx_top/6_eco.def"
gds = "build/b0/ctx_top/6_final.gds"

[frozen]
start = "build/ctx_top/6_eco.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = []
except = ["spare_35_flop0", "spare_35_flop1", "spare_35_flop3", "spare_38_flop3", "spare_48_flop0", "spare_61_flop0", "spare_61_flop1", "spare_61_flop2",
          "u_regs.overrun_pending", "u_regs.overrun_toggle", "u_regs.overrun_return", "u_regs.overrun_return_n",
          "u_regs.overrun_sync_n", "u_regs.overrun_sync", "u_regs.overrun_seen_n", "u_regs.overrun_sticky_n"]
reason = "B0 is a metal-only stepping of A0. Every cell keeps its master and place, and the overrun flag is built from spare cells that A0 already holds, so only their connections and the wires of the changed nets may differ. The eight spare flops that the flag uses take the names of the patched RTL's registers, so that equivalence pairs them, and are listed under except by their A0 and B0 names."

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
scheme = "synchroniser"
from = ["u_regs.overrun_toggle", "u_regs.overrun_seen_n"]
reason = "the overrun toggle and its seen copy returned to the core, each into a two-flop synchronizer; the core flips the toggle only once the returned copy matches it, so each flip holds for both synchronizers' edges and the seen copy's however close the sets come, and a set that comes meanwhile waits in the pending register and flips the toggle after the match; the flops of each chain hold alternate polarities, because a spare scan flop has an inverted output alone, and each feeds the next with no gate between"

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
