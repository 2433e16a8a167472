# Derwent-SRM top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                        # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.0                    # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2195                   # 820 MHz
uncertainty_ns = [0.008, 0.0366]     # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.439                    # half the core frequency
uncertainty_ns = [0.008, 0.0732]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["upd_*"]                     # scheduler update port, east edge
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sack_*"]                    # SACK ingress, west edge
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["seg_*"]                     # segment append, west edge
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["s_axi_*"]                   # AXI4-Lite, north edge, against axi_clk
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]                         # clocks, resets and scan ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY, from the workload run of the top testbench
[[goal]]
figure = "bench_sack_lost_cycles"    # one SACK block a cycle, less one per append word and per split block
max = 0

[[goal]]
figure = "bench_idle_latency_cycles" # SACK block to scheduler update without contention
max = 18

# OUTLINE, at RTL freeze: one row of the translation and four lanes at their utilization, channels of at
# most 12 um, the top's north strip, about 2:1
[[goal]]
figure = "die_area_um2"
max = 74500
