name,figure,value
moshi_osp,bench_page_cycles,4096
moshi_osp,bench_release_latency_cycles,5
moshi_osp,cell_area_um2,3836.64
moshi_osp,core_area_um2,81418.3
moshi_osp,die_area_um2,82727.2
moshi_osp,excepted_endpoints,2040
moshi_osp,exceptions,12
moshi_osp,hold_slack_ns,0.010532
moshi_osp,max_delays_ns,1.25
moshi_osp,period_ns,1.25
moshi_osp,power_mw,99.4141
moshi_osp,setup_slack_ns,0.075408
moshi_osp,synth_cells,16259
moshi_osp,timed_endpoints,18366
moshi_osp,wire_length_um,314746
moshi_osp_cfg_reload,bench_page_cycles,4096
moshi_osp_cfg_reload,bench_release_latency_cycles,5
moshi_osp_cfg_reload,cell_area_um2,3839.06
moshi_osp_cfg_reload,core_area_um2,81418.3
moshi_osp_cfg_reload,die_area_um2,82727.2
moshi_osp_cfg_reload,excepted_endpoints,2048
moshi_osp_cfg_reload,exceptions,12
moshi_osp_cfg_reload,hold_slack_ns,0.010555
moshi_osp_cfg_reload,max_delays_ns,1.25
moshi_osp_cfg_reload,period_ns,1.25
moshi_osp_cfg_reload,power_mw,99.4162
moshi_osp_cfg_reload,setup_slack_ns,0.075423
moshi_osp_cfg_reload,synth_cells,16300
moshi_osp_cfg_reload,timed_endpoints,18378
moshi_osp_cfg_reload,wire_length_um,314919
osp_chan,bench_page_cycles,4096
osp_chan,bench_release_latency_cycles,5
osp_chan,cell_area_um2,4196.39
osp_chan,core_area_um2,12494.2
osp_chan,die_area_um2,12999.2
osp_chan,excepted_endpoints,0
osp_chan,exceptions,4
osp_chan,hold_slack_ns,0.009627
osp_chan,period_ns,1.25
osp_chan,power_mw,21.9236
osp_chan,setup_slack_ns,0.12668
osp_chan,synth_cells,23840
osp_chan,timed_endpoints,21760
osp_chan,wire_length_um,208409
