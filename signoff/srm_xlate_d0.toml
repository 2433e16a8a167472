include = "signoff/srm_xlate.limits.toml"
design = "designs/srm_xlate_d0.json"

[vars]
period = "1081.1"

# Spare gates change no function, so the synthesized netlist is the A0 one
[files]
synth = "build/srm_xlate/synth.v"
def = "build/srm_xlate_d0/4_final.def"
gds = "build/srm_xlate_d0/4_final.gds"

# C0 CLOCK, WHICH D0 KEEPS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0811                   # 925 MHz
uncertainty_ns = [0.008, 0.0366]     # as A0: hold 8 ps, setup 3% of the A0 period

# FROZEN C0 LAYOUT
# D0 adds spare gates and their tie cells in free sites and routes only their tie nets. The spares drive
# nothing, so no kept item counts them as a change. They therefore take no except entry, since one that
# matches nothing fails, and the structure check finds nothing in them to allow.
[frozen]
start = "build/srm_xlate_c0/r3/4_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
reason = "D0 is an ECO on the routed C0 layout that adds spare gates and their tie cells, all named spare_*, in sites that fillers held; no start cell moves and the clock tree stays"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srm_xlate.func.sdc"]
vars = { CLOCK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/srm_xlate.shift.sdc"]

# MACROS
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

# PORT BUDGETS
# Every partition port is a flop at the pin. Ports that meet another partition or the top's logic leave 30%
# of the period inside; ports that run straight to a top pin take the top's budget and about 5% of routing.
[[timing.port]]
name = ["sack_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lanes_ready", "rng_*", "ev_*", "init_done"]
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
