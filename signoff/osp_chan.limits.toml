# Moshi-OSP channel partition (osp_chan), placed four times in moshi_osp.
# Port budgets of the partition are the project's own split of the top's.
kind = "block"
kit = "asap7"

# planned 23,000 cells; ceiling at twice that
cells = 46000

[limits]
# 3% static drop shared between levels: 1.0% here, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# outline fixed at RTL freeze: 87.696 x 148.230 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13000
