include = "signoff/srm_lane.limits.toml"
design = "designs/srm_lane_e0.json"

[vars]
period = "1081.1"
# The layout judged; a trial names its own folder with -D
e0_dir = "build/srm_lane_e0"

# The synthesis of the E0 RTL, with the wrappers' clock gates, which the ECO's netlist is proved against
[files]
synth = "build/srm_lane_e0/synth.v"
def = "$e0_dir/4_final.def"
gds = "$e0_dir/4_final.gds"

# D1 CLOCK, WHICH E0 KEEPS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0811                   # 925 MHz
uncertainty_ns = [0.008, 0.0366]     # as A0: hold 8 ps, setup 3% of the A0 period

# FROZEN D0 LAYOUT
# E0 adds one clock gate a macro in sites that fillers held, and routes only the nets that the gates changed.
# Each SRAM's clock then comes through its gate, which the logic item names by the SRAM.
# The gates change the clock tree, so clock_tree is not kept: the clock-wiring comparison against D0 stands in,
# and allows exactly each gate's input net, the macro's old clock net and the gated net.
[frozen]
start = "build/srm_lane_d0/4_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["g_bank*.u_sram.u_macro"]
reason = "E0 is an ECO on the routed D0 layout that adds one integrated clock gate a macro (u_gate.u_icg, after the wrapper), enabled by the macro's chip enable, to stop the SRAM's clock in idle cycles; so each SRAM listed here is clocked through its gate, and no start cell moves"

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
