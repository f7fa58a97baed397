# Moshi-OSP channel partition (osp_chan), 900 MHz speed grade: the 3,600 MT/s
# NAND bus at four bytes a cycle. Placed four times in moshi_osp_900.
# Port budgets of the partition are the project's own split of the top's.
kind = "block"
kit = "asap7"

# planned 23,000 cells; set at twice that, as for the 800 MHz grade
# (synthesis may reach 1.5 times the setting)
cells = 46000

[limits]
# 3% static drop shared between levels: 1.0% here, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's 1.5 and 1.0 mW at 800 MHz, scaled to 900 MHz
macro_mw.fakeram_256x64 = 1.69
macro_mw.fakeram7_128x64 = 1.13

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# the outline of the 800 MHz grade: 87.696 x 148.230 um
[[goal]]
figure = "die_area_um2"
max = 13000
