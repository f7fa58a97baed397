name,figure,value
moshi_osp,bench_page_cycles,4096
moshi_osp,bench_release_latency_cycles,5
moshi_osp,cell_area_um2,3810.16
moshi_osp,core_area_um2,81418.3
moshi_osp,die_area_um2,82727.2
moshi_osp,excepted_endpoints,2048
moshi_osp,exceptions,12
moshi_osp,hold_slack_ns,0.011663
moshi_osp,max_delays_ns,1.25
moshi_osp,period_ns,1.25
moshi_osp,power_mw,101.02
moshi_osp,setup_slack_ns,0.053592
moshi_osp,synth_cells,15640
moshi_osp,timed_endpoints,18394
moshi_osp,wire_length_um,317626
moshi_osp_900,bench_page_cycles,4096
moshi_osp_900,bench_release_latency_cycles,5
moshi_osp_900,cell_area_um2,4028.44
moshi_osp_900,core_area_um2,81418.3
moshi_osp_900,die_area_um2,82727.2
moshi_osp_900,excepted_endpoints,2106
moshi_osp_900,exceptions,14
moshi_osp_900,hold_slack_ns,0.01125
moshi_osp_900,max_delays_ns,1.111
moshi_osp_900,period_ns,1.111
moshi_osp_900,power_mw,113.015
moshi_osp_900,setup_slack_ns,0.027055
moshi_osp_900,synth_cells,16158
moshi_osp_900,timed_endpoints,18444
moshi_osp_900,wire_length_um,334040
moshi_osp_load_pending,bench_page_cycles,4096
moshi_osp_load_pending,bench_release_latency_cycles,5
moshi_osp_load_pending,cell_area_um2,3810.16
moshi_osp_load_pending,core_area_um2,81418.3
moshi_osp_load_pending,die_area_um2,82727.2
moshi_osp_load_pending,excepted_endpoints,2064
moshi_osp_load_pending,exceptions,12
moshi_osp_load_pending,hold_slack_ns,0.011981
moshi_osp_load_pending,max_delays_ns,1.25
moshi_osp_load_pending,period_ns,1.25
moshi_osp_load_pending,power_mw,101.024
moshi_osp_load_pending,setup_slack_ns,0.05269
moshi_osp_load_pending,synth_cells,16124
moshi_osp_load_pending,timed_endpoints,18434
moshi_osp_load_pending,wire_length_um,321572
osp_chan,bench_page_cycles,4096
osp_chan,bench_release_latency_cycles,5
osp_chan,cell_area_um2,4250.42
osp_chan,core_area_um2,12494.2
osp_chan,die_area_um2,12999.2
osp_chan,excepted_endpoints,0
osp_chan,exceptions,4
osp_chan,hold_slack_ns,0.010995
osp_chan,period_ns,1.25
osp_chan,power_mw,22.2826
osp_chan,setup_slack_ns,0.121269
osp_chan,synth_cells,23529
osp_chan,timed_endpoints,21760
osp_chan,wire_length_um,204380
osp_chan_900,bench_page_cycles,4096
osp_chan_900,bench_release_latency_cycles,5
osp_chan_900,cell_area_um2,4217.88
osp_chan_900,core_area_um2,12494.2
osp_chan_900,die_area_um2,12999.2
osp_chan_900,excepted_endpoints,8
osp_chan_900,exceptions,6
osp_chan_900,hold_slack_ns,0.011534
osp_chan_900,period_ns,1.111
osp_chan_900,power_mw,24.8527
osp_chan_900,setup_slack_ns,0.07305
osp_chan_900,synth_cells,23472
osp_chan_900,timed_endpoints,21816
osp_chan_900,wire_length_um,201924
