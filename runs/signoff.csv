name,figure,value
moshi_osp,bench_page_cycles,4096
moshi_osp,bench_release_latency_cycles,5
moshi_osp,cell_area_um2,3983.34
moshi_osp,core_area_um2,81418.3
moshi_osp,die_area_um2,82727.2
moshi_osp,excepted_endpoints,2040
moshi_osp,exceptions,12
moshi_osp,hold_slack_ns,0.010925
moshi_osp,max_delays_ns,1.25
moshi_osp,period_ns,1.25
moshi_osp,power_mw,101.282
moshi_osp,setup_slack_ns,0.011573
moshi_osp,synth_cells,17212
moshi_osp,timed_endpoints,18358
moshi_osp,wire_length_um,328060
osp_chan,bench_page_cycles,4096
osp_chan,bench_release_latency_cycles,5
osp_chan,cell_area_um2,4147.15
osp_chan,core_area_um2,12494.2
osp_chan,die_area_um2,12999.2
osp_chan,excepted_endpoints,0
osp_chan,exceptions,4
osp_chan,hold_slack_ns,0.011143
osp_chan,period_ns,1.25
osp_chan,power_mw,22.2424
osp_chan,setup_slack_ns,0.153746
osp_chan,synth_cells,23064
osp_chan,timed_endpoints,21752
osp_chan,wire_length_um,197496
