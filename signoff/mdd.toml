include = "signoff/mdd.limits.toml"
design = "design.json"

[files]
synth = "build/syn/mdd.v"
def = "build/pnr/results/asap7/mdd/base/6_final.def"
gds = "build/pnr/results/asap7/mdd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every set_max_delay bounds a path into a synchronizer's first stage, or a held bus word into its capture
# register, to one core period: the resets rst_n and hresetn, the bridge's toggles, its request and response words
# and the interrupt level.
[timing]
max_delay_ns = 1.241

# The specification gives the scan ports no budget. The tester drives scan_in and strobes scan_out at 25% of the
# 10 ns shift period, which leaves three quarters of it for the chain's first and last flop.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# In shift the functional ports carry no test data. They keep their functional budgets, on the shift clocks,
# so that every path stays timed in this mode too.
[[timing.port]]
name = ["feed_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, and clock gate SE pins are joined to scan_en there; scan_en is low in functional mode"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and enter only sync_2ff chains: rst_n in clk, hresetn in hclk and in clk for the bridge"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers' flops are on the chains and capture their scan input, so the pins reach them only through the scan multiplexer that scan_en holds off"

# bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.*_toggle_q*", "u_ctrl_regs.irq_level_q*"]
modes = ["func"]
reason = "the request toggle, the acknowledge toggles and the interrupt level, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.fabric_*_q*", "u_ahb_bridge.rsp_*_q*"]
modes = ["func"]
reason = "request and response words are held in their source domain while the toggle crosses, and are loaded on the other side only after the synchronized toggle has changed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the layout's scan stitching, where a chain passes from hclk flops to clk flops; each holds its bit for half a shift cycle"
