include = "signoff/srm_top.limits.toml"
design = "designs/srm_top_b0_queue.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
period = "1176.5"
# The partitions' sign-off runs, which the levels check reads: the lane's write-queue layout, and A0's
# translation run on the layout that B0's round left as it was. B0's own translation run, which met
# 1176.5 ps, stops on the frozen check's known fault.
lane_run = "build/signoff/srm_lane_queue"
xlate_run = "build/signoff/srm_xlate"
# The partitions' views; CI, which builds neither, gives A0's to the early run, whose ports are the same
lane_views = "build/srm_lane_queue/views"
xlate_views = "build/srm_xlate/views"

# B0's top as released, with the lane's write-queue layout in its GDS. B0's rounds changed no instance at
# any level, so B0's top and translation layouts are A0's, byte for byte, and so is the top's synthesis.
[files]
synth = "build/srm_top/synth.v"
def = "build/srm_top/12_final.def"
gds = "build/queue/srm_top_b0_queue/srm_top.gds"

# B0 CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1765                   # 850 MHz
uncertainty_ns = [0.008, 0.0366]     # as A0: hold 8 ps, setup 3% of the A0 period

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.353                    # half the core frequency
uncertainty_ns = [0.008, 0.0732]

# FROZEN A0 LAYOUT
[frozen]
start = "build/srm_top/12_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a timing ECO on the routed A0 layout: floorplan, pins, logic and clock tree stay as they are"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srm_top.func.sdc"]
vars = { CLOCK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/srm_top.shift.sdc"]

# PARTITIONS: THE LANE'S WRITE-QUEUE LAYOUT
[[macro]]
name = "srm_xlate"
lef = "$xlate_views/srm_xlate.lef"
gds = "build/srm_xlate/12_final.gds"
lib = { slow = "$xlate_views/srm_xlate_SS.lib", typical = "$xlate_views/srm_xlate_TT.lib", fast = "$xlate_views/srm_xlate_FF.lib" }
report = "$xlate_run/report.json"

[[macro]]
name = "srm_lane"
lef = "$lane_views/srm_lane.lef"
gds = "build/srm_lane_queue/12_final.gds"
lib = { slow = "$lane_views/srm_lane_SS.lib", typical = "$lane_views/srm_lane_TT.lib", fast = "$lane_views/srm_lane_FF.lib" }
report = "$lane_run/report.json"

# SRAMS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# INTERFACE BITS WITH NO FUNCTION
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register interface answers OKAY (00) or SLVERR (10) alone, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word-aligned byte address, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a bit above 20 (CONTROL holds bit 0, ECC_INJECT bits 20 to 0), so byte lane 3 is never written"

# POWER
# The bump array: one bump every 40 um along every other M9 strap of each rail, rows 50 um apart. Each bump's
# 16 um pad lands on its strap over 16 um, given as five points 4 um apart, since one point would put the
# spreading resistance of the thin M9 into the drop.
[power]
# The partitions' power on the workload at TT, since a run of the top otherwise counts only what their Liberty
# views state: the lane's from the write-queue lane's sign-off run, translation's from its B0 sign-off run at
# 850 MHz (run E1). The lane's run at 925 MHz overstates it at this stepping's clock.
macro_mw.srm_lane = 24.12
macro_mw.srm_xlate = 42.23
sources.VDD = [
  ["M9", 9.28, 17.0], ["M9", 9.28, 21.0], ["M9", 9.28, 25.0], ["M9", 9.28, 29.0], ["M9", 9.28, 33.0],
  ["M9", 49.28, 17.0], ["M9", 49.28, 21.0], ["M9", 49.28, 25.0], ["M9", 49.28, 29.0], ["M9", 49.28, 33.0],
  ["M9", 89.28, 17.0], ["M9", 89.28, 21.0], ["M9", 89.28, 25.0], ["M9", 89.28, 29.0], ["M9", 89.28, 33.0],
  ["M9", 129.28, 17.0], ["M9", 129.28, 21.0], ["M9", 129.28, 25.0], ["M9", 129.28, 29.0], ["M9", 129.28, 33.0],
  ["M9", 169.28, 17.0], ["M9", 169.28, 21.0], ["M9", 169.28, 25.0], ["M9", 169.28, 29.0], ["M9", 169.28, 33.0],
  ["M9", 209.28, 17.0], ["M9", 209.28, 21.0], ["M9", 209.28, 25.0], ["M9", 209.28, 29.0], ["M9", 209.28, 33.0],
  ["M9", 249.28, 17.0], ["M9", 249.28, 21.0], ["M9", 249.28, 25.0], ["M9", 249.28, 29.0], ["M9", 249.28, 33.0],
  ["M9", 289.28, 17.0], ["M9", 289.28, 21.0], ["M9", 289.28, 25.0], ["M9", 289.28, 29.0], ["M9", 289.28, 33.0],
  ["M9", 329.28, 17.0], ["M9", 329.28, 21.0], ["M9", 329.28, 25.0], ["M9", 329.28, 29.0], ["M9", 329.28, 33.0],
  ["M9", 9.28, 67.0], ["M9", 9.28, 71.0], ["M9", 9.28, 75.0], ["M9", 9.28, 79.0], ["M9", 9.28, 83.0],
  ["M9", 49.28, 67.0], ["M9", 49.28, 71.0], ["M9", 49.28, 75.0], ["M9", 49.28, 79.0], ["M9", 49.28, 83.0],
  ["M9", 89.28, 67.0], ["M9", 89.28, 71.0], ["M9", 89.28, 75.0], ["M9", 89.28, 79.0], ["M9", 89.28, 83.0],
  ["M9", 129.28, 67.0], ["M9", 129.28, 71.0], ["M9", 129.28, 75.0], ["M9", 129.28, 79.0], ["M9", 129.28, 83.0],
  ["M9", 169.28, 67.0], ["M9", 169.28, 71.0], ["M9", 169.28, 75.0], ["M9", 169.28, 79.0], ["M9", 169.28, 83.0],
  ["M9", 209.28, 67.0], ["M9", 209.28, 71.0], ["M9", 209.28, 75.0], ["M9", 209.28, 79.0], ["M9", 209.28, 83.0],
  ["M9", 249.28, 67.0], ["M9", 249.28, 71.0], ["M9", 249.28, 75.0], ["M9", 249.28, 79.0], ["M9", 249.28, 83.0],
  ["M9", 289.28, 67.0], ["M9", 289.28, 71.0], ["M9", 289.28, 75.0], ["M9", 289.28, 79.0], ["M9", 289.28, 83.0],
  ["M9", 329.28, 67.0], ["M9", 329.28, 71.0], ["M9", 329.28, 75.0], ["M9", 329.28, 79.0], ["M9", 329.28, 83.0],
  ["M9", 9.28, 117.0], ["M9", 9.28, 121.0], ["M9", 9.28, 125.0], ["M9", 9.28, 129.0], ["M9", 9.28, 133.0],
  ["M9", 49.28, 117.0], ["M9", 49.28, 121.0], ["M9", 49.28, 125.0], ["M9", 49.28, 129.0], ["M9", 49.28, 133.0],
  ["M9", 89.28, 117.0], ["M9", 89.28, 121.0], ["M9", 89.28, 125.0], ["M9", 89.28, 129.0], ["M9", 89.28, 133.0],
  ["M9", 129.28, 117.0], ["M9", 129.28, 121.0], ["M9", 129.28, 125.0], ["M9", 129.28, 129.0], ["M9", 129.28, 133.0],
  ["M9", 169.28, 117.0], ["M9", 169.28, 121.0], ["M9", 169.28, 125.0], ["M9", 169.28, 129.0], ["M9", 169.28, 133.0],
  ["M9", 209.28, 117.0], ["M9", 209.28, 121.0], ["M9", 209.28, 125.0], ["M9", 209.28, 129.0], ["M9", 209.28, 133.0],
  ["M9", 249.28, 117.0], ["M9", 249.28, 121.0], ["M9", 249.28, 125.0], ["M9", 249.28, 129.0], ["M9", 249.28, 133.0],
  ["M9", 289.28, 117.0], ["M9", 289.28, 121.0], ["M9", 289.28, 125.0], ["M9", 289.28, 129.0], ["M9", 289.28, 133.0],
  ["M9", 329.28, 117.0], ["M9", 329.28, 121.0], ["M9", 329.28, 125.0], ["M9", 329.28, 129.0], ["M9", 329.28, 133.0],
  ["M9", 9.28, 167.0], ["M9", 9.28, 171.0], ["M9", 9.28, 175.0], ["M9", 9.28, 179.0], ["M9", 9.28, 183.0],
  ["M9", 49.28, 167.0], ["M9", 49.28, 171.0], ["M9", 49.28, 175.0], ["M9", 49.28, 179.0], ["M9", 49.28, 183.0],
  ["M9", 89.28, 167.0], ["M9", 89.28, 171.0], ["M9", 89.28, 175.0], ["M9", 89.28, 179.0], ["M9", 89.28, 183.0],
  ["M9", 129.28, 167.0], ["M9", 129.28, 171.0], ["M9", 129.28, 175.0], ["M9", 129.28, 179.0], ["M9", 129.28, 183.0],
  ["M9", 169.28, 167.0], ["M9", 169.28, 171.0], ["M9", 169.28, 175.0], ["M9", 169.28, 179.0], ["M9", 169.28, 183.0],
  ["M9", 209.28, 167.0], ["M9", 209.28, 171.0], ["M9", 209.28, 175.0], ["M9", 209.28, 179.0], ["M9", 209.28, 183.0],
  ["M9", 249.28, 167.0], ["M9", 249.28, 171.0], ["M9", 249.28, 175.0], ["M9", 249.28, 179.0], ["M9", 249.28, 183.0],
  ["M9", 289.28, 167.0], ["M9", 289.28, 171.0], ["M9", 289.28, 175.0], ["M9", 289.28, 179.0], ["M9", 289.28, 183.0],
  ["M9", 329.28, 167.0], ["M9", 329.28, 171.0], ["M9", 329.28, 175.0], ["M9", 329.28, 179.0], ["M9", 329.28, 183.0],
]
sources.VSS = [
  ["M9", 26.08, 17.0], ["M9", 26.08, 21.0], ["M9", 26.08, 25.0], ["M9", 26.08, 29.0], ["M9", 26.08, 33.0],
  ["M9", 66.08, 17.0], ["M9", 66.08, 21.0], ["M9", 66.08, 25.0], ["M9", 66.08, 29.0], ["M9", 66.08, 33.0],
  ["M9", 106.08, 17.0], ["M9", 106.08, 21.0], ["M9", 106.08, 25.0], ["M9", 106.08, 29.0], ["M9", 106.08, 33.0],
  ["M9", 146.08, 17.0], ["M9", 146.08, 21.0], ["M9", 146.08, 25.0], ["M9", 146.08, 29.0], ["M9", 146.08, 33.0],
  ["M9", 186.08, 17.0], ["M9", 186.08, 21.0], ["M9", 186.08, 25.0], ["M9", 186.08, 29.0], ["M9", 186.08, 33.0],
  ["M9", 226.08, 17.0], ["M9", 226.08, 21.0], ["M9", 226.08, 25.0], ["M9", 226.08, 29.0], ["M9", 226.08, 33.0],
  ["M9", 266.08, 17.0], ["M9", 266.08, 21.0], ["M9", 266.08, 25.0], ["M9", 266.08, 29.0], ["M9", 266.08, 33.0],
  ["M9", 306.08, 17.0], ["M9", 306.08, 21.0], ["M9", 306.08, 25.0], ["M9", 306.08, 29.0], ["M9", 306.08, 33.0],
  ["M9", 346.08, 17.0], ["M9", 346.08, 21.0], ["M9", 346.08, 25.0], ["M9", 346.08, 29.0], ["M9", 346.08, 33.0],
  ["M9", 26.08, 67.0], ["M9", 26.08, 71.0], ["M9", 26.08, 75.0], ["M9", 26.08, 79.0], ["M9", 26.08, 83.0],
  ["M9", 66.08, 67.0], ["M9", 66.08, 71.0], ["M9", 66.08, 75.0], ["M9", 66.08, 79.0], ["M9", 66.08, 83.0],
  ["M9", 106.08, 67.0], ["M9", 106.08, 71.0], ["M9", 106.08, 75.0], ["M9", 106.08, 79.0], ["M9", 106.08, 83.0],
  ["M9", 146.08, 67.0], ["M9", 146.08, 71.0], ["M9", 146.08, 75.0], ["M9", 146.08, 79.0], ["M9", 146.08, 83.0],
  ["M9", 186.08, 67.0], ["M9", 186.08, 71.0], ["M9", 186.08, 75.0], ["M9", 186.08, 79.0], ["M9", 186.08, 83.0],
  ["M9", 226.08, 67.0], ["M9", 226.08, 71.0], ["M9", 226.08, 75.0], ["M9", 226.08, 79.0], ["M9", 226.08, 83.0],
  ["M9", 266.08, 67.0], ["M9", 266.08, 71.0], ["M9", 266.08, 75.0], ["M9", 266.08, 79.0], ["M9", 266.08, 83.0],
  ["M9", 306.08, 67.0], ["M9", 306.08, 71.0], ["M9", 306.08, 75.0], ["M9", 306.08, 79.0], ["M9", 306.08, 83.0],
  ["M9", 346.08, 67.0], ["M9", 346.08, 71.0], ["M9", 346.08, 75.0], ["M9", 346.08, 79.0], ["M9", 346.08, 83.0],
  ["M9", 26.08, 117.0], ["M9", 26.08, 121.0], ["M9", 26.08, 125.0], ["M9", 26.08, 129.0], ["M9", 26.08, 133.0],
  ["M9", 66.08, 117.0], ["M9", 66.08, 121.0], ["M9", 66.08, 125.0], ["M9", 66.08, 129.0], ["M9", 66.08, 133.0],
  ["M9", 106.08, 117.0], ["M9", 106.08, 121.0], ["M9", 106.08, 125.0], ["M9", 106.08, 129.0], ["M9", 106.08, 133.0],
  ["M9", 146.08, 117.0], ["M9", 146.08, 121.0], ["M9", 146.08, 125.0], ["M9", 146.08, 129.0], ["M9", 146.08, 133.0],
  ["M9", 186.08, 117.0], ["M9", 186.08, 121.0], ["M9", 186.08, 125.0], ["M9", 186.08, 129.0], ["M9", 186.08, 133.0],
  ["M9", 226.08, 117.0], ["M9", 226.08, 121.0], ["M9", 226.08, 125.0], ["M9", 226.08, 129.0], ["M9", 226.08, 133.0],
  ["M9", 266.08, 117.0], ["M9", 266.08, 121.0], ["M9", 266.08, 125.0], ["M9", 266.08, 129.0], ["M9", 266.08, 133.0],
  ["M9", 306.08, 117.0], ["M9", 306.08, 121.0], ["M9", 306.08, 125.0], ["M9", 306.08, 129.0], ["M9", 306.08, 133.0],
  ["M9", 346.08, 117.0], ["M9", 346.08, 121.0], ["M9", 346.08, 125.0], ["M9", 346.08, 129.0], ["M9", 346.08, 133.0],
  ["M9", 26.08, 167.0], ["M9", 26.08, 171.0], ["M9", 26.08, 175.0], ["M9", 26.08, 179.0], ["M9", 26.08, 183.0],
  ["M9", 66.08, 167.0], ["M9", 66.08, 171.0], ["M9", 66.08, 175.0], ["M9", 66.08, 179.0], ["M9", 66.08, 183.0],
  ["M9", 106.08, 167.0], ["M9", 106.08, 171.0], ["M9", 106.08, 175.0], ["M9", 106.08, 179.0], ["M9", 106.08, 183.0],
  ["M9", 146.08, 167.0], ["M9", 146.08, 171.0], ["M9", 146.08, 175.0], ["M9", 146.08, 179.0], ["M9", 146.08, 183.0],
  ["M9", 186.08, 167.0], ["M9", 186.08, 171.0], ["M9", 186.08, 175.0], ["M9", 186.08, 179.0], ["M9", 186.08, 183.0],
  ["M9", 226.08, 167.0], ["M9", 226.08, 171.0], ["M9", 226.08, 175.0], ["M9", 226.08, 179.0], ["M9", 226.08, 183.0],
  ["M9", 266.08, 167.0], ["M9", 266.08, 171.0], ["M9", 266.08, 175.0], ["M9", 266.08, 179.0], ["M9", 266.08, 183.0],
  ["M9", 306.08, 167.0], ["M9", 306.08, 171.0], ["M9", 306.08, 175.0], ["M9", 306.08, 179.0], ["M9", 306.08, 183.0],
  ["M9", 346.08, 167.0], ["M9", 346.08, 171.0], ["M9", 346.08, 175.0], ["M9", 346.08, 179.0], ["M9", 346.08, 183.0],
]
