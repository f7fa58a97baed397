# Moshi-OSP top (moshi_osp): gather, data-in distribution, retention
# scoreboard, APB configuration, and four osp_chan partitions.
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; ceiling at twice that
cells = 28000

[limits]
# 3% static drop shared between levels: 2.0% here, 1.0% in the partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

[timing]
# crossings between pclk and clk, and the asynchronous resets
max_delay_ns = 1.25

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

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

# APB3 configuration on pclk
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

# outline fixed at RTL freeze: 402.624 x 205.470 um, from the partition's
# 52% starting utilization and 10.4 um channels
[[goal]]
figure = "die_area_um2"
max = 82730
