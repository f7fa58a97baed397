# Moshi-OSP top (moshi_osp), 900 MHz speed grade: the 3,600 MT/s NAND bus at
# four bytes a cycle. Gather, data-in distribution, retention scoreboard,
# APB configuration, and four osp_chan partitions of their 900 MHz run.
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; set at twice that, as for the 800 MHz grade
# (synthesis may reach 1.5 times the setting)
cells = 28000

[limits]
# 3% static drop shared between levels: 2.0% here, 1.0% in the partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's 1.5 and 1.0 mW at 800 MHz, scaled to 900 MHz
macro_mw.fakeram_256x64 = 1.69
macro_mw.fakeram7_128x64 = 1.13

[timing]
# crossings between pclk and clk, and the asynchronous resets: one clk period
max_delay_ns = 1.111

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# The outside delays are those of the 800 MHz grade in picoseconds: the
# neighbours, their wires and the process are unchanged, so the faster clock
# comes out of the block's own share of the cycle.

# descriptors from the FTL cores
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# page data and data requests, buffer manager
[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# releases to the buffer manager
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# flash interface controllers, channels 0 to 3
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# APB3 configuration on pclk, unchanged at 100 MHz
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained four-channel workload: cycles per 16 KiB page, worst channel
[[goal]]
figure = "bench_page_cycles"
max = 4096

# verify status at the pin to the first release word, uncontended
[[goal]]
figure = "bench_release_latency_cycles"
max = 6

# the outline of the 800 MHz grade: 402.624 x 205.470 um
[[goal]]
figure = "die_area_um2"
max = 82730
