# Channel partition osp_chan at 900 MHz, hardened once and placed four times in moshi_osp
include = "signoff/osp_chan_900.limits.toml"
design = "designs/osp_chan.json"

[files]
synth = "build/osp_chan/1_synth.v"
def = "build/osp_chan/final.def"
gds = "build/osp_chan/final.gds"

# One SDC for both modes; OSP_MODE sets the clock and holds the test pins.
[[mode]]
name = "func"
sdc = ["constraints/osp_chan.sdc"]
vars = { OSP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/osp_chan.sdc"]
vars = { OSP_MODE = "shift" }

# Port budgets: the top's channel budget of 440 ps plus about 60 ps of top
# wire and buffer on the south edge, and 600 ps on the north edge.
[[timing.port]]
name = "ch_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dsc_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "din_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dreq_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# reset from the top's synchronizer, test pins and scan chains, north edge
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# staging banks
[[macro]]
name = "fakeram_256x64"

# record SRAM; the kit ships no model of it
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the four chains after global placement"

# The partition's clock gates take their test enable from scan_en and its
# reset comes in already synchronized, so test_mode has no reader here. The
# port stays so that every level has the same test pins.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reader in the partition; kept for the uniform test interface"

# reserved fields of the descriptor and the status word
[[allow]]
what = "unread_input"
names = ["dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]",
         "ch_sts[6]", "ch_sts[7]", "ch_sts[8]", "ch_sts[9]", "ch_sts[10]", "ch_sts[11]", "ch_sts[12]", "ch_sts[13]", "ch_sts[14]", "ch_sts[15]"]
reason = "reserved bits, ignored on inputs by the interface specification"

[[allow]]
what = "unread_input"
names = ["din_last"]
reason = "the partition counts the 64 beats of a chunk itself, so the last-beat flag adds nothing"

# The partition's own port checks, on its ports alone, since the top's bench
# may not reach inside a partition
[[extra_bench]]
top = "osp_chan_edge_tb"
files = ["tb/osp_ref_pkg.sv", "tb/osp_chan_checks.sv", "tb/osp_chan_edge_tb.sv"]
plusargs = ["+test=edge"]
