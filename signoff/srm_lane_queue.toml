include = "signoff/srm_lane.limits.toml"
design = "designs/srm_lane_queue.json"

[vars]
period = "1081.1"

# The synthesis of the lane RTL with its write queue, which the flow lays out
[files]
synth = "build/srm_lane_queue/synth.v"
def = "build/srm_lane_queue/12_final.def"
gds = "build/srm_lane_queue/12_final.gds"

# THE FASTEST STEPPINGS' CLOCK
# One layout serves A0 to T0, so it is judged at C0's 925 MHz, the shortest period of them. The port budgets
# are shares of the period, so every budget inside the lane is shorter here than at 820 or 850 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0811                   # 925 MHz
uncertainty_ns = [0.008, 0.0366]     # as A0: hold 8 ps, setup 3% of the A0 period

# THE LANE ABSTRACT OF THE RELEASED TOPS
# The lane is laid out again, since the write queue adds registers. The tops are not laid out again, so the
# lane keeps A0's die, pins and pin order, which every later stepping kept and the floorplan copies.
[frozen]
start = "build/srm_lane/12_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srm_lane.func.sdc"]
vars = { CLOCK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/srm_lane.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# PORT BUDGETS
# Every partition port is a flop at the pin. Ports that meet another partition or the top's logic leave 30%
# of the period inside; ports that run straight to a top pin take the top's budget and about 5% of routing.
[[timing.port]]
name = ["rng_valid", "rng_data*", "inj_*", "lupd_*", "init_done"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]                         # the clock
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
