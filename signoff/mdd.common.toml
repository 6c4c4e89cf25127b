include = "signoff/mdd.limits.toml"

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
  ["M9", 243.402, 8.83],
  ["M9", 238.002, 8.83],
  ["M9", 232.602, 8.83],
  ["M9", 227.202, 8.83],
  ["M9", 221.802, 8.83],
  ["M9", 216.402, 8.83],
  ["M9", 211.002, 8.83],
  ["M9", 205.602, 8.83],
  ["M9", 200.202, 8.83],
  ["M9", 194.802, 8.83],
  ["M9", 189.402, 8.83],
  ["M9", 184.002, 8.83],
  ["M9", 178.602, 8.83],
  ["M9", 173.202, 8.83],
  ["M9", 167.802, 8.83],
  ["M9", 162.402, 8.83],
  ["M9", 157.002, 8.83],
  ["M9", 151.602, 8.83],
  ["M9", 146.202, 8.83],
  ["M9", 140.802, 8.83],
  ["M9", 135.402, 8.83],
  ["M9", 130.002, 8.83],
  ["M9", 124.602, 8.83],
  ["M9", 119.202, 8.83],
  ["M9", 113.802, 8.83],
  ["M9", 108.402, 8.83],
  ["M9", 103.002, 8.83],
  ["M9", 97.602, 8.83],
  ["M9", 92.202, 8.83],
  ["M9", 86.802, 8.83],
  ["M9", 81.402, 8.83],
  ["M9", 76.002, 8.83],
  ["M9", 70.602, 8.83],
  ["M9", 65.202, 8.83],
  ["M9", 59.802, 8.83],
  ["M9", 54.402, 8.83],
  ["M9", 49.002, 8.83],
  ["M9", 43.602, 8.83],
  ["M9", 38.202, 8.83],
  ["M9", 32.802, 8.83],
  ["M9", 27.402, 8.83],
  ["M9", 22.002, 8.83],
  ["M9", 16.602, 8.83],
  ["M9", 11.202, 8.83],
  ["M9", 5.802, 8.83],
  ["M9", 243.402, 48.83],
  ["M9", 238.002, 48.83],
  ["M9", 232.602, 48.83],
  ["M9", 227.202, 48.83],
  ["M9", 221.802, 48.83],
  ["M9", 216.402, 48.83],
  ["M9", 211.002, 48.83],
  ["M9", 205.602, 48.83],
  ["M9", 200.202, 48.83],
  ["M9", 194.802, 48.83],
  ["M9", 189.402, 48.83],
  ["M9", 184.002, 48.83],
  ["M9", 178.602, 48.83],
  ["M9", 173.202, 48.83],
  ["M9", 167.802, 48.83],
  ["M9", 162.402, 48.83],
  ["M9", 157.002, 48.83],
  ["M9", 151.602, 48.83],
  ["M9", 146.202, 48.83],
  ["M9", 140.802, 48.83],
  ["M9", 135.402, 48.83],
  ["M9", 130.002, 48.83],
  ["M9", 124.602, 48.83],
  ["M9", 119.202, 48.83],
  ["M9", 113.802, 48.83],
  ["M9", 108.402, 48.83],
  ["M9", 103.002, 48.83],
  ["M9", 97.602, 48.83],
  ["M9", 92.202, 48.83],
  ["M9", 86.802, 48.83],
  ["M9", 81.402, 48.83],
  ["M9", 76.002, 48.83],
  ["M9", 70.602, 48.83],
  ["M9", 65.202, 48.83],
  ["M9", 59.802, 48.83],
  ["M9", 54.402, 48.83],
  ["M9", 49.002, 48.83],
  ["M9", 43.602, 48.83],
  ["M9", 38.202, 48.83],
  ["M9", 32.802, 48.83],
  ["M9", 27.402, 48.83],
  ["M9", 22.002, 48.83],
  ["M9", 16.602, 48.83],
  ["M9", 11.202, 48.83],
  ["M9", 5.802, 48.83],
  ["M9", 243.402, 88.83],
  ["M9", 238.002, 88.83],
  ["M9", 232.602, 88.83],
  ["M9", 227.202, 88.83],
  ["M9", 221.802, 88.83],
  ["M9", 216.402, 88.83],
  ["M9", 211.002, 88.83],
  ["M9", 205.602, 88.83],
  ["M9", 200.202, 88.83],
  ["M9", 194.802, 88.83],
  ["M9", 189.402, 88.83],
  ["M9", 184.002, 88.83],
  ["M9", 178.602, 88.83],
  ["M9", 173.202, 88.83],
  ["M9", 167.802, 88.83],
  ["M9", 162.402, 88.83],
  ["M9", 157.002, 88.83],
  ["M9", 151.602, 88.83],
  ["M9", 146.202, 88.83],
  ["M9", 140.802, 88.83],
  ["M9", 135.402, 88.83],
  ["M9", 130.002, 88.83],
  ["M9", 124.602, 88.83],
  ["M9", 119.202, 88.83],
  ["M9", 113.802, 88.83],
  ["M9", 108.402, 88.83],
  ["M9", 103.002, 88.83],
  ["M9", 97.602, 88.83],
  ["M9", 92.202, 88.83],
  ["M9", 86.802, 88.83],
  ["M9", 81.402, 88.83],
  ["M9", 76.002, 88.83],
  ["M9", 70.602, 88.83],
  ["M9", 65.202, 88.83],
  ["M9", 59.802, 88.83],
  ["M9", 54.402, 88.83],
  ["M9", 49.002, 88.83],
  ["M9", 43.602, 88.83],
  ["M9", 38.202, 88.83],
  ["M9", 32.802, 88.83],
  ["M9", 27.402, 88.83],
  ["M9", 22.002, 88.83],
  ["M9", 16.602, 88.83],
  ["M9", 11.202, 88.83],
  ["M9", 5.802, 88.83],
  ["M9", 243.402, 128.83],
  ["M9", 238.002, 128.83],
  ["M9", 232.602, 128.83],
  ["M9", 227.202, 128.83],
  ["M9", 221.802, 128.83],
  ["M9", 216.402, 128.83],
  ["M9", 211.002, 128.83],
  ["M9", 205.602, 128.83],
  ["M9", 200.202, 128.83],
  ["M9", 194.802, 128.83],
  ["M9", 189.402, 128.83],
  ["M9", 184.002, 128.83],
  ["M9", 178.602, 128.83],
  ["M9", 173.202, 128.83],
  ["M9", 167.802, 128.83],
  ["M9", 162.402, 128.83],
  ["M9", 157.002, 128.83],
  ["M9", 151.602, 128.83],
  ["M9", 146.202, 128.83],
  ["M9", 140.802, 128.83],
  ["M9", 135.402, 128.83],
  ["M9", 130.002, 128.83],
  ["M9", 124.602, 128.83],
  ["M9", 119.202, 128.83],
  ["M9", 113.802, 128.83],
  ["M9", 108.402, 128.83],
  ["M9", 103.002, 128.83],
  ["M9", 97.602, 128.83],
  ["M9", 92.202, 128.83],
  ["M9", 86.802, 128.83],
  ["M9", 81.402, 128.83],
  ["M9", 76.002, 128.83],
  ["M9", 70.602, 128.83],
  ["M9", 65.202, 128.83],
  ["M9", 59.802, 128.83],
  ["M9", 54.402, 128.83],
  ["M9", 49.002, 128.83],
  ["M9", 43.602, 128.83],
  ["M9", 38.202, 128.83],
  ["M9", 32.802, 128.83],
  ["M9", 27.402, 128.83],
  ["M9", 22.002, 128.83],
  ["M9", 16.602, 128.83],
  ["M9", 11.202, 128.83],
  ["M9", 5.802, 128.83],
  ["M9", 243.402, 168.83],
  ["M9", 238.002, 168.83],
  ["M9", 232.602, 168.83],
  ["M9", 227.202, 168.83],
  ["M9", 221.802, 168.83],
  ["M9", 216.402, 168.83],
  ["M9", 211.002, 168.83],
  ["M9", 205.602, 168.83],
  ["M9", 200.202, 168.83],
  ["M9", 194.802, 168.83],
  ["M9", 189.402, 168.83],
  ["M9", 184.002, 168.83],
  ["M9", 178.602, 168.83],
  ["M9", 173.202, 168.83],
  ["M9", 167.802, 168.83],
  ["M9", 162.402, 168.83],
  ["M9", 157.002, 168.83],
  ["M9", 151.602, 168.83],
  ["M9", 146.202, 168.83],
  ["M9", 140.802, 168.83],
  ["M9", 135.402, 168.83],
  ["M9", 130.002, 168.83],
  ["M9", 124.602, 168.83],
  ["M9", 119.202, 168.83],
  ["M9", 113.802, 168.83],
  ["M9", 108.402, 168.83],
  ["M9", 103.002, 168.83],
  ["M9", 97.602, 168.83],
  ["M9", 92.202, 168.83],
  ["M9", 86.802, 168.83],
  ["M9", 81.402, 168.83],
  ["M9", 76.002, 168.83],
  ["M9", 70.602, 168.83],
  ["M9", 65.202, 168.83],
  ["M9", 59.802, 168.83],
  ["M9", 54.402, 168.83],
  ["M9", 49.002, 168.83],
  ["M9", 43.602, 168.83],
  ["M9", 38.202, 168.83],
  ["M9", 32.802, 168.83],
  ["M9", 27.402, 168.83],
  ["M9", 22.002, 168.83],
  ["M9", 16.602, 168.83],
  ["M9", 11.202, 168.83],
  ["M9", 5.802, 168.83],
]
sources.VSS = [
  ["M9", 240.702, 28.83],
  ["M9", 235.302, 28.83],
  ["M9", 229.902, 28.83],
  ["M9", 224.502, 28.83],
  ["M9", 219.102, 28.83],
  ["M9", 213.702, 28.83],
  ["M9", 208.302, 28.83],
  ["M9", 202.902, 28.83],
  ["M9", 197.502, 28.83],
  ["M9", 192.102, 28.83],
  ["M9", 186.702, 28.83],
  ["M9", 181.302, 28.83],
  ["M9", 175.902, 28.83],
  ["M9", 170.502, 28.83],
  ["M9", 165.102, 28.83],
  ["M9", 159.702, 28.83],
  ["M9", 154.302, 28.83],
  ["M9", 148.902, 28.83],
  ["M9", 143.502, 28.83],
  ["M9", 138.102, 28.83],
  ["M9", 132.702, 28.83],
  ["M9", 127.302, 28.83],
  ["M9", 121.902, 28.83],
  ["M9", 116.502, 28.83],
  ["M9", 111.102, 28.83],
  ["M9", 105.702, 28.83],
  ["M9", 100.302, 28.83],
  ["M9", 94.902, 28.83],
  ["M9", 89.502, 28.83],
  ["M9", 84.102, 28.83],
  ["M9", 78.702, 28.83],
  ["M9", 73.302, 28.83],
  ["M9", 67.902, 28.83],
  ["M9", 62.502, 28.83],
  ["M9", 57.102, 28.83],
  ["M9", 51.702, 28.83],
  ["M9", 46.302, 28.83],
  ["M9", 40.902, 28.83],
  ["M9", 35.502, 28.83],
  ["M9", 30.102, 28.83],
  ["M9", 24.702, 28.83],
  ["M9", 19.302, 28.83],
  ["M9", 13.902, 28.83],
  ["M9", 8.502, 28.83],
  ["M9", 3.102, 28.83],
  ["M9", 240.702, 68.83],
  ["M9", 235.302, 68.83],
  ["M9", 229.902, 68.83],
  ["M9", 224.502, 68.83],
  ["M9", 219.102, 68.83],
  ["M9", 213.702, 68.83],
  ["M9", 208.302, 68.83],
  ["M9", 202.902, 68.83],
  ["M9", 197.502, 68.83],
  ["M9", 192.102, 68.83],
  ["M9", 186.702, 68.83],
  ["M9", 181.302, 68.83],
  ["M9", 175.902, 68.83],
  ["M9", 170.502, 68.83],
  ["M9", 165.102, 68.83],
  ["M9", 159.702, 68.83],
  ["M9", 154.302, 68.83],
  ["M9", 148.902, 68.83],
  ["M9", 143.502, 68.83],
  ["M9", 138.102, 68.83],
  ["M9", 132.702, 68.83],
  ["M9", 127.302, 68.83],
  ["M9", 121.902, 68.83],
  ["M9", 116.502, 68.83],
  ["M9", 111.102, 68.83],
  ["M9", 105.702, 68.83],
  ["M9", 100.302, 68.83],
  ["M9", 94.902, 68.83],
  ["M9", 89.502, 68.83],
  ["M9", 84.102, 68.83],
  ["M9", 78.702, 68.83],
  ["M9", 73.302, 68.83],
  ["M9", 67.902, 68.83],
  ["M9", 62.502, 68.83],
  ["M9", 57.102, 68.83],
  ["M9", 51.702, 68.83],
  ["M9", 46.302, 68.83],
  ["M9", 40.902, 68.83],
  ["M9", 35.502, 68.83],
  ["M9", 30.102, 68.83],
  ["M9", 24.702, 68.83],
  ["M9", 19.302, 68.83],
  ["M9", 13.902, 68.83],
  ["M9", 8.502, 68.83],
  ["M9", 3.102, 68.83],
  ["M9", 240.702, 108.83],
  ["M9", 235.302, 108.83],
  ["M9", 229.902, 108.83],
  ["M9", 224.502, 108.83],
  ["M9", 219.102, 108.83],
  ["M9", 213.702, 108.83],
  ["M9", 208.302, 108.83],
  ["M9", 202.902, 108.83],
  ["M9", 197.502, 108.83],
  ["M9", 192.102, 108.83],
  ["M9", 186.702, 108.83],
  ["M9", 181.302, 108.83],
  ["M9", 175.902, 108.83],
  ["M9", 170.502, 108.83],
  ["M9", 165.102, 108.83],
  ["M9", 159.702, 108.83],
  ["M9", 154.302, 108.83],
  ["M9", 148.902, 108.83],
  ["M9", 143.502, 108.83],
  ["M9", 138.102, 108.83],
  ["M9", 132.702, 108.83],
  ["M9", 127.302, 108.83],
  ["M9", 121.902, 108.83],
  ["M9", 116.502, 108.83],
  ["M9", 111.102, 108.83],
  ["M9", 105.702, 108.83],
  ["M9", 100.302, 108.83],
  ["M9", 94.902, 108.83],
  ["M9", 89.502, 108.83],
  ["M9", 84.102, 108.83],
  ["M9", 78.702, 108.83],
  ["M9", 73.302, 108.83],
  ["M9", 67.902, 108.83],
  ["M9", 62.502, 108.83],
  ["M9", 57.102, 108.83],
  ["M9", 51.702, 108.83],
  ["M9", 46.302, 108.83],
  ["M9", 40.902, 108.83],
  ["M9", 35.502, 108.83],
  ["M9", 30.102, 108.83],
  ["M9", 24.702, 108.83],
  ["M9", 19.302, 108.83],
  ["M9", 13.902, 108.83],
  ["M9", 8.502, 108.83],
  ["M9", 3.102, 108.83],
  ["M9", 240.702, 148.83],
  ["M9", 235.302, 148.83],
  ["M9", 229.902, 148.83],
  ["M9", 224.502, 148.83],
  ["M9", 219.102, 148.83],
  ["M9", 213.702, 148.83],
  ["M9", 208.302, 148.83],
  ["M9", 202.902, 148.83],
  ["M9", 197.502, 148.83],
  ["M9", 192.102, 148.83],
  ["M9", 186.702, 148.83],
  ["M9", 181.302, 148.83],
  ["M9", 175.902, 148.83],
  ["M9", 170.502, 148.83],
  ["M9", 165.102, 148.83],
  ["M9", 159.702, 148.83],
  ["M9", 154.302, 148.83],
  ["M9", 148.902, 148.83],
  ["M9", 143.502, 148.83],
  ["M9", 138.102, 148.83],
  ["M9", 132.702, 148.83],
  ["M9", 127.302, 148.83],
  ["M9", 121.902, 148.83],
  ["M9", 116.502, 148.83],
  ["M9", 111.102, 148.83],
  ["M9", 105.702, 148.83],
  ["M9", 100.302, 148.83],
  ["M9", 94.902, 148.83],
  ["M9", 89.502, 148.83],
  ["M9", 84.102, 148.83],
  ["M9", 78.702, 148.83],
  ["M9", 73.302, 148.83],
  ["M9", 67.902, 148.83],
  ["M9", 62.502, 148.83],
  ["M9", 57.102, 148.83],
  ["M9", 51.702, 148.83],
  ["M9", 46.302, 148.83],
  ["M9", 40.902, 148.83],
  ["M9", 35.502, 148.83],
  ["M9", 30.102, 148.83],
  ["M9", 24.702, 148.83],
  ["M9", 19.302, 148.83],
  ["M9", 13.902, 148.83],
  ["M9", 8.502, 148.83],
  ["M9", 3.102, 148.83],
]
