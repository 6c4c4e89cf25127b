include = "signoff/mdd.limits.toml"
design = "design.json"

[files]
synth = "build/syn/mdd.v"
def = "build/pnr/results/asap7/mdd/base/7_eco.def"
gds = "build/pnr/results/asap7/mdd/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every set_max_delay bounds a path into a synchronizer's first stage, or a held bus word into its capture
# register, to one core period: the resets rst_n and hresetn, the bridge's toggles, its request and response words
# and the interrupt level. In functional mode the scan lockup latch's path into the next chain's clk flop is
# bounded the same way.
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

# In functional mode scan_en holds every SI pin off and scan_out is not read. The scan ports keep half a core
# period outside, as the record ports do, so that the chain ends stay timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.62]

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
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's NONSEQ and SEQ both start a transfer at this slave and IDLE and BUSY start none, so htrans[1] alone decides and synthesis drops htrans[0]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the layout's scan stitching, where a chain passes from hclk flops to clk flops; each holds its bit for half a shift cycle"

# The supply arrives over the chip's bumps, 40 um apart on each rail, in rows that alternate between the rails
# every 20 um, with the array centred on the die. Under each row the chip's redistribution layer runs a strap of
# the row's rail that vias down onto every M9 strap of that rail it crosses, and those crossings are the feed
# points. The grid has no horizontal supply layer of its own outside the SRAM row, so it relies on these straps
# to spread the current across its M9 straps. Written by flow/power_sources.py from the final DEF.
[power]
sources.VDD = [
  ["M9", 242.943, 9.505],
  ["M9", 237.543, 9.505],
  ["M9", 232.143, 9.505],
  ["M9", 226.743, 9.505],
  ["M9", 221.343, 9.505],
  ["M9", 215.943, 9.505],
  ["M9", 210.543, 9.505],
  ["M9", 205.143, 9.505],
  ["M9", 199.743, 9.505],
  ["M9", 194.343, 9.505],
  ["M9", 188.943, 9.505],
  ["M9", 183.543, 9.505],
  ["M9", 178.143, 9.505],
  ["M9", 172.743, 9.505],
  ["M9", 167.343, 9.505],
  ["M9", 161.943, 9.505],
  ["M9", 156.543, 9.505],
  ["M9", 151.143, 9.505],
  ["M9", 145.743, 9.505],
  ["M9", 140.343, 9.505],
  ["M9", 134.943, 9.505],
  ["M9", 129.543, 9.505],
  ["M9", 124.143, 9.505],
  ["M9", 118.743, 9.505],
  ["M9", 113.343, 9.505],
  ["M9", 107.943, 9.505],
  ["M9", 102.543, 9.505],
  ["M9", 97.143, 9.505],
  ["M9", 91.743, 9.505],
  ["M9", 86.343, 9.505],
  ["M9", 80.943, 9.505],
  ["M9", 75.543, 9.505],
  ["M9", 70.143, 9.505],
  ["M9", 64.743, 9.505],
  ["M9", 59.343, 9.505],
  ["M9", 53.943, 9.505],
  ["M9", 48.543, 9.505],
  ["M9", 43.143, 9.505],
  ["M9", 37.743, 9.505],
  ["M9", 32.343, 9.505],
  ["M9", 26.943, 9.505],
  ["M9", 21.543, 9.505],
  ["M9", 16.143, 9.505],
  ["M9", 10.743, 9.505],
  ["M9", 5.343, 9.505],
  ["M9", 242.943, 49.505],
  ["M9", 237.543, 49.505],
  ["M9", 232.143, 49.505],
  ["M9", 226.743, 49.505],
  ["M9", 221.343, 49.505],
  ["M9", 215.943, 49.505],
  ["M9", 210.543, 49.505],
  ["M9", 205.143, 49.505],
  ["M9", 199.743, 49.505],
  ["M9", 194.343, 49.505],
  ["M9", 188.943, 49.505],
  ["M9", 183.543, 49.505],
  ["M9", 178.143, 49.505],
  ["M9", 172.743, 49.505],
  ["M9", 167.343, 49.505],
  ["M9", 161.943, 49.505],
  ["M9", 156.543, 49.505],
  ["M9", 151.143, 49.505],
  ["M9", 145.743, 49.505],
  ["M9", 140.343, 49.505],
  ["M9", 134.943, 49.505],
  ["M9", 129.543, 49.505],
  ["M9", 124.143, 49.505],
  ["M9", 118.743, 49.505],
  ["M9", 113.343, 49.505],
  ["M9", 107.943, 49.505],
  ["M9", 102.543, 49.505],
  ["M9", 97.143, 49.505],
  ["M9", 91.743, 49.505],
  ["M9", 86.343, 49.505],
  ["M9", 80.943, 49.505],
  ["M9", 75.543, 49.505],
  ["M9", 70.143, 49.505],
  ["M9", 64.743, 49.505],
  ["M9", 59.343, 49.505],
  ["M9", 53.943, 49.505],
  ["M9", 48.543, 49.505],
  ["M9", 43.143, 49.505],
  ["M9", 37.743, 49.505],
  ["M9", 32.343, 49.505],
  ["M9", 26.943, 49.505],
  ["M9", 21.543, 49.505],
  ["M9", 16.143, 49.505],
  ["M9", 10.743, 49.505],
  ["M9", 5.343, 49.505],
  ["M9", 242.943, 89.505],
  ["M9", 237.543, 89.505],
  ["M9", 232.143, 89.505],
  ["M9", 226.743, 89.505],
  ["M9", 221.343, 89.505],
  ["M9", 215.943, 89.505],
  ["M9", 210.543, 89.505],
  ["M9", 205.143, 89.505],
  ["M9", 199.743, 89.505],
  ["M9", 194.343, 89.505],
  ["M9", 188.943, 89.505],
  ["M9", 183.543, 89.505],
  ["M9", 178.143, 89.505],
  ["M9", 172.743, 89.505],
  ["M9", 167.343, 89.505],
  ["M9", 161.943, 89.505],
  ["M9", 156.543, 89.505],
  ["M9", 151.143, 89.505],
  ["M9", 145.743, 89.505],
  ["M9", 140.343, 89.505],
  ["M9", 134.943, 89.505],
  ["M9", 129.543, 89.505],
  ["M9", 124.143, 89.505],
  ["M9", 118.743, 89.505],
  ["M9", 113.343, 89.505],
  ["M9", 107.943, 89.505],
  ["M9", 102.543, 89.505],
  ["M9", 97.143, 89.505],
  ["M9", 91.743, 89.505],
  ["M9", 86.343, 89.505],
  ["M9", 80.943, 89.505],
  ["M9", 75.543, 89.505],
  ["M9", 70.143, 89.505],
  ["M9", 64.743, 89.505],
  ["M9", 59.343, 89.505],
  ["M9", 53.943, 89.505],
  ["M9", 48.543, 89.505],
  ["M9", 43.143, 89.505],
  ["M9", 37.743, 89.505],
  ["M9", 32.343, 89.505],
  ["M9", 26.943, 89.505],
  ["M9", 21.543, 89.505],
  ["M9", 16.143, 89.505],
  ["M9", 10.743, 89.505],
  ["M9", 5.343, 89.505],
  ["M9", 242.943, 129.505],
  ["M9", 237.543, 129.505],
  ["M9", 232.143, 129.505],
  ["M9", 226.743, 129.505],
  ["M9", 221.343, 129.505],
  ["M9", 215.943, 129.505],
  ["M9", 210.543, 129.505],
  ["M9", 205.143, 129.505],
  ["M9", 199.743, 129.505],
  ["M9", 194.343, 129.505],
  ["M9", 188.943, 129.505],
  ["M9", 183.543, 129.505],
  ["M9", 178.143, 129.505],
  ["M9", 172.743, 129.505],
  ["M9", 167.343, 129.505],
  ["M9", 161.943, 129.505],
  ["M9", 156.543, 129.505],
  ["M9", 151.143, 129.505],
  ["M9", 145.743, 129.505],
  ["M9", 140.343, 129.505],
  ["M9", 134.943, 129.505],
  ["M9", 129.543, 129.505],
  ["M9", 124.143, 129.505],
  ["M9", 118.743, 129.505],
  ["M9", 113.343, 129.505],
  ["M9", 107.943, 129.505],
  ["M9", 102.543, 129.505],
  ["M9", 97.143, 129.505],
  ["M9", 91.743, 129.505],
  ["M9", 86.343, 129.505],
  ["M9", 80.943, 129.505],
  ["M9", 75.543, 129.505],
  ["M9", 70.143, 129.505],
  ["M9", 64.743, 129.505],
  ["M9", 59.343, 129.505],
  ["M9", 53.943, 129.505],
  ["M9", 48.543, 129.505],
  ["M9", 43.143, 129.505],
  ["M9", 37.743, 129.505],
  ["M9", 32.343, 129.505],
  ["M9", 26.943, 129.505],
  ["M9", 21.543, 129.505],
  ["M9", 16.143, 129.505],
  ["M9", 10.743, 129.505],
  ["M9", 5.343, 129.505],
  ["M9", 242.943, 169.505],
  ["M9", 237.543, 169.505],
  ["M9", 232.143, 169.505],
  ["M9", 226.743, 169.505],
  ["M9", 221.343, 169.505],
  ["M9", 215.943, 169.505],
  ["M9", 210.543, 169.505],
  ["M9", 205.143, 169.505],
  ["M9", 199.743, 169.505],
  ["M9", 194.343, 169.505],
  ["M9", 188.943, 169.505],
  ["M9", 183.543, 169.505],
  ["M9", 178.143, 169.505],
  ["M9", 172.743, 169.505],
  ["M9", 167.343, 169.505],
  ["M9", 161.943, 169.505],
  ["M9", 156.543, 169.505],
  ["M9", 151.143, 169.505],
  ["M9", 145.743, 169.505],
  ["M9", 140.343, 169.505],
  ["M9", 134.943, 169.505],
  ["M9", 129.543, 169.505],
  ["M9", 124.143, 169.505],
  ["M9", 118.743, 169.505],
  ["M9", 113.343, 169.505],
  ["M9", 107.943, 169.505],
  ["M9", 102.543, 169.505],
  ["M9", 97.143, 169.505],
  ["M9", 91.743, 169.505],
  ["M9", 86.343, 169.505],
  ["M9", 80.943, 169.505],
  ["M9", 75.543, 169.505],
  ["M9", 70.143, 169.505],
  ["M9", 64.743, 169.505],
  ["M9", 59.343, 169.505],
  ["M9", 53.943, 169.505],
  ["M9", 48.543, 169.505],
  ["M9", 43.143, 169.505],
  ["M9", 37.743, 169.505],
  ["M9", 32.343, 169.505],
  ["M9", 26.943, 169.505],
  ["M9", 21.543, 169.505],
  ["M9", 16.143, 169.505],
  ["M9", 10.743, 169.505],
  ["M9", 5.343, 169.505],
]
sources.VSS = [
  ["M9", 245.643, 29.505],
  ["M9", 240.243, 29.505],
  ["M9", 234.843, 29.505],
  ["M9", 229.443, 29.505],
  ["M9", 224.043, 29.505],
  ["M9", 218.643, 29.505],
  ["M9", 213.243, 29.505],
  ["M9", 207.843, 29.505],
  ["M9", 202.443, 29.505],
  ["M9", 197.043, 29.505],
  ["M9", 191.643, 29.505],
  ["M9", 186.243, 29.505],
  ["M9", 180.843, 29.505],
  ["M9", 175.443, 29.505],
  ["M9", 170.043, 29.505],
  ["M9", 164.643, 29.505],
  ["M9", 159.243, 29.505],
  ["M9", 153.843, 29.505],
  ["M9", 148.443, 29.505],
  ["M9", 143.043, 29.505],
  ["M9", 137.643, 29.505],
  ["M9", 132.243, 29.505],
  ["M9", 126.843, 29.505],
  ["M9", 121.443, 29.505],
  ["M9", 116.043, 29.505],
  ["M9", 110.643, 29.505],
  ["M9", 105.243, 29.505],
  ["M9", 99.843, 29.505],
  ["M9", 94.443, 29.505],
  ["M9", 89.043, 29.505],
  ["M9", 83.643, 29.505],
  ["M9", 78.243, 29.505],
  ["M9", 72.843, 29.505],
  ["M9", 67.443, 29.505],
  ["M9", 62.043, 29.505],
  ["M9", 56.643, 29.505],
  ["M9", 51.243, 29.505],
  ["M9", 45.843, 29.505],
  ["M9", 40.443, 29.505],
  ["M9", 35.043, 29.505],
  ["M9", 29.643, 29.505],
  ["M9", 24.243, 29.505],
  ["M9", 18.843, 29.505],
  ["M9", 13.443, 29.505],
  ["M9", 8.043, 29.505],
  ["M9", 2.643, 29.505],
  ["M9", 245.643, 69.505],
  ["M9", 240.243, 69.505],
  ["M9", 234.843, 69.505],
  ["M9", 229.443, 69.505],
  ["M9", 224.043, 69.505],
  ["M9", 218.643, 69.505],
  ["M9", 213.243, 69.505],
  ["M9", 207.843, 69.505],
  ["M9", 202.443, 69.505],
  ["M9", 197.043, 69.505],
  ["M9", 191.643, 69.505],
  ["M9", 186.243, 69.505],
  ["M9", 180.843, 69.505],
  ["M9", 175.443, 69.505],
  ["M9", 170.043, 69.505],
  ["M9", 164.643, 69.505],
  ["M9", 159.243, 69.505],
  ["M9", 153.843, 69.505],
  ["M9", 148.443, 69.505],
  ["M9", 143.043, 69.505],
  ["M9", 137.643, 69.505],
  ["M9", 132.243, 69.505],
  ["M9", 126.843, 69.505],
  ["M9", 121.443, 69.505],
  ["M9", 116.043, 69.505],
  ["M9", 110.643, 69.505],
  ["M9", 105.243, 69.505],
  ["M9", 99.843, 69.505],
  ["M9", 94.443, 69.505],
  ["M9", 89.043, 69.505],
  ["M9", 83.643, 69.505],
  ["M9", 78.243, 69.505],
  ["M9", 72.843, 69.505],
  ["M9", 67.443, 69.505],
  ["M9", 62.043, 69.505],
  ["M9", 56.643, 69.505],
  ["M9", 51.243, 69.505],
  ["M9", 45.843, 69.505],
  ["M9", 40.443, 69.505],
  ["M9", 35.043, 69.505],
  ["M9", 29.643, 69.505],
  ["M9", 24.243, 69.505],
  ["M9", 18.843, 69.505],
  ["M9", 13.443, 69.505],
  ["M9", 8.043, 69.505],
  ["M9", 2.643, 69.505],
  ["M9", 245.643, 109.505],
  ["M9", 240.243, 109.505],
  ["M9", 234.843, 109.505],
  ["M9", 229.443, 109.505],
  ["M9", 224.043, 109.505],
  ["M9", 218.643, 109.505],
  ["M9", 213.243, 109.505],
  ["M9", 207.843, 109.505],
  ["M9", 202.443, 109.505],
  ["M9", 197.043, 109.505],
  ["M9", 191.643, 109.505],
  ["M9", 186.243, 109.505],
  ["M9", 180.843, 109.505],
  ["M9", 175.443, 109.505],
  ["M9", 170.043, 109.505],
  ["M9", 164.643, 109.505],
  ["M9", 159.243, 109.505],
  ["M9", 153.843, 109.505],
  ["M9", 148.443, 109.505],
  ["M9", 143.043, 109.505],
  ["M9", 137.643, 109.505],
  ["M9", 132.243, 109.505],
  ["M9", 126.843, 109.505],
  ["M9", 121.443, 109.505],
  ["M9", 116.043, 109.505],
  ["M9", 110.643, 109.505],
  ["M9", 105.243, 109.505],
  ["M9", 99.843, 109.505],
  ["M9", 94.443, 109.505],
  ["M9", 89.043, 109.505],
  ["M9", 83.643, 109.505],
  ["M9", 78.243, 109.505],
  ["M9", 72.843, 109.505],
  ["M9", 67.443, 109.505],
  ["M9", 62.043, 109.505],
  ["M9", 56.643, 109.505],
  ["M9", 51.243, 109.505],
  ["M9", 45.843, 109.505],
  ["M9", 40.443, 109.505],
  ["M9", 35.043, 109.505],
  ["M9", 29.643, 109.505],
  ["M9", 24.243, 109.505],
  ["M9", 18.843, 109.505],
  ["M9", 13.443, 109.505],
  ["M9", 8.043, 109.505],
  ["M9", 2.643, 109.505],
  ["M9", 245.643, 149.505],
  ["M9", 240.243, 149.505],
  ["M9", 234.843, 149.505],
  ["M9", 229.443, 149.505],
  ["M9", 224.043, 149.505],
  ["M9", 218.643, 149.505],
  ["M9", 213.243, 149.505],
  ["M9", 207.843, 149.505],
  ["M9", 202.443, 149.505],
  ["M9", 197.043, 149.505],
  ["M9", 191.643, 149.505],
  ["M9", 186.243, 149.505],
  ["M9", 180.843, 149.505],
  ["M9", 175.443, 149.505],
  ["M9", 170.043, 149.505],
  ["M9", 164.643, 149.505],
  ["M9", 159.243, 149.505],
  ["M9", 153.843, 149.505],
  ["M9", 148.443, 149.505],
  ["M9", 143.043, 149.505],
  ["M9", 137.643, 149.505],
  ["M9", 132.243, 149.505],
  ["M9", 126.843, 149.505],
  ["M9", 121.443, 149.505],
  ["M9", 116.043, 149.505],
  ["M9", 110.643, 149.505],
  ["M9", 105.243, 149.505],
  ["M9", 99.843, 149.505],
  ["M9", 94.443, 149.505],
  ["M9", 89.043, 149.505],
  ["M9", 83.643, 149.505],
  ["M9", 78.243, 149.505],
  ["M9", 72.843, 149.505],
  ["M9", 67.443, 149.505],
  ["M9", 62.043, 149.505],
  ["M9", 56.643, 149.505],
  ["M9", 51.243, 149.505],
  ["M9", 45.843, 149.505],
  ["M9", 40.443, 149.505],
  ["M9", 35.043, 149.505],
  ["M9", 29.643, 149.505],
  ["M9", 24.243, 149.505],
  ["M9", 18.843, 149.505],
  ["M9", 13.443, 149.505],
  ["M9", 8.043, 149.505],
  ["M9", 2.643, 149.505],
]
