# Derwent-SRM translation partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000                        # twice the translation estimate of 19,000

[limits]
ir_drop_pct = 1.0                    # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2195                   # 820 MHz
uncertainty_ns = [0.008, 0.0366]     # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# OUTLINE, at RTL freeze: the die that 54% utilization gives, with about 1% for rounding to rows and tracks
[[goal]]
figure = "die_area_um2"
max = 10650
