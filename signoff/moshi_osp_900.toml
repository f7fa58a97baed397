# Moshi-OSP top, with the four channel partitions u_chan0 to u_chan3 as hard blocks
include = "signoff/moshi_osp_900.limits.toml"
design = "design.json"

[files]
synth = "build/moshi_osp/1_synth.v"
def = "build/moshi_osp/final.def"
gds = "build/moshi_osp/final.gds"

# One SDC for both modes; OSP_MODE sets the clocks and holds the test pins.
[[mode]]
name = "func"
sdc = ["constraints/moshi_osp.sdc"]
vars = { OSP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/moshi_osp.sdc"]
vars = { OSP_MODE = "shift" }

# Ports that the specification leaves to the project. The resets are
# bounded in func and timed like the test pins in shift.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In scan shift the functional ports keep their budgets, at least 440 ps
# against the 10 ns clocks.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# A second bench of the top for traffic that the first bench's twelve runs
# leave out: a channel's record pool taken round after a slot frees, and
# rejects while entries wait for their read-verify, with the retention
# latency held to the 5 cycles that the interface gives.
[[extra_bench]]
top = "osp_reuse_tb"
files = ["tb/osp_ref_pkg.sv", "tb/osp_ftl.sv", "tb/osp_bufmgr.sv", "tb/osp_fic.sv", "tb/osp_reuse_tb.sv"]
plusargs = ["+test=record_pool", "+test=verify_wait"]

# gather SRAM
[[macro]]
name = "fakeram_256x64"

# scoreboard SRAM; the kit ships no model of it
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# the channel partition, hardened by its own run (signoff/osp_chan_900.toml)
[[macro]]
name = "osp_chan"
lef = "build/osp_chan/views/osp_chan.lef"
gds = "build/osp_chan/final.gds"
report = "build/signoff/osp_chan_900/report.json"
lib = { slow = "build/osp_chan/views/osp_chan_ss.lib", typical = "build/osp_chan/views/osp_chan_tt.lib", fast = "build/osp_chan/views/osp_chan_ff.lib" }

# resets, in functional use; test_mode bypasses the synchronizers only in test
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin, synchronized by two clk flops before any other use"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous pin, synchronized by two pclk flops before any other use"

# Scan shift needs no entry for the resets: with scan flops throughout, the
# shift mode only shifts the chains and the crossing search leaves it out, so
# an entry there would match nothing.

# configuration write, pclk to clk, and its acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_request_q*"]
reason = "four-phase request of a CHn_CFG write"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_request_data*", "u_apb.cfg_request_mask*"]
reason = "loaded a pclk cycle before the request rises and held until its acknowledge has dropped; the clk side captures on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_q*"]
reason = "acknowledge of the configuration request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.reload_q*"]
reason = "reload request of every channel's CHn_CFG after rst_n, held until a request that carries all four channels is captured"

# status snapshot, clk to pclk, and its request
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.snapshot_request_q*"]
reason = "four-phase request of a status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.acknowledge_q*"]
reason = "acknowledge of the snapshot request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_status*", "u_status.snapshot_rejects*", "u_status.snapshot_fails*", "u_status.snapshot_programs*"]
reason = "holding registers stay still from their capture until the next request, also across rst_n alone, whose end leaves a request still high acknowledged without a capture; the pclk copy is clocked only through a gate that the synchronized acknowledge opens"

# load pending flags, clk to pclk
[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_load_pending*"]
reason = "the clk side's load pending flags, captured with the status holding registers and still until the next snapshot request; each pclk flag takes its flag only in the cycle of a snapshot copy, which the synchronized acknowledge selects"

# Scan inputs of the partitions in func. The top's func constraints take the
# scan pins out of timing, so the search counts them as asynchronous. Inside a
# partition each reaches only scan inputs of flops whose scan enable func
# holds at 0, where the partition's own search finds no crossing.
[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_chan*.scan_in*"]
modes = ["func"]
reason = "scan chain inputs, deselected by scan_en at 0 in func and driven by the tester only in shift"

# reserved fields and the APB byte offset
[[allow]]
what = "unread_input"
names = ["desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
         "apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits and the byte offset of a word address, ignored on inputs by the interface specification"

[[allow]]
what = "constant_output"
names = ["din_req[22]", "din_req[23]", "din_req[24]", "din_req[25]", "din_req[26]", "din_req[27]", "din_req[28]", "din_req[29]", "din_req[30]", "din_req[31]",
         "rel_data[22]", "rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]", "rel_data[29]", "rel_data[30]", "rel_data[31]"]
reason = "reserved bits, driven 0 by the interface specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's five chains after global placement; the partitions' chains pass through"
