{
  "top": "moshi_osp",
  "files": [
    "rtl/osp_pkg.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/common/osp_clock_gate.sv",
    "rtl/common/osp_reset_sync.sv",
    "rtl/common/osp_sram_128x64.sv",
    "rtl/common/osp_sram_256x64.sv",
    "rtl/common/osp_sync2.sv",
    "rtl/chan/osp_chan.sv",
    "rtl/chan/osp_chan_data.sv",
    "rtl/chan/osp_chan_entries.sv",
    "rtl/chan/osp_chan_lowest.sv",
    "rtl/chan/osp_chan_pair.sv",
    "rtl/chan/osp_chan_planes.sv",
    "rtl/chan/osp_chan_records.sv",
    "rtl/chan/osp_chan_sched.sv",
    "rtl/chan/osp_chan_seq.sv",
    "rtl/chan/osp_dreq.sv",
    "rtl/chan/osp_stage.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/moshi_osp.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_apb.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_arbiter4.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_config.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_desc_port.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_din_dist.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_gather.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_gather_queue.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_priority.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_req_merge.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_scoreboard.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_skid.sv",
    "build/moshi_osp_cfg_reload/src/rtl/top/osp_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osp_tb",
    "files": [
      "build/moshi_osp_cfg_reload/src/tb/osp_ref_pkg.sv",
      "build/moshi_osp_cfg_reload/src/tb/osp_ftl.sv",
      "build/moshi_osp_cfg_reload/src/tb/osp_bufmgr.sv",
      "build/moshi_osp_cfg_reload/src/tb/osp_fic.sv",
      "build/moshi_osp_cfg_reload/src/tb/osp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=retention",
      "+test=bounds",
      "+test=rejects",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slots",
      "+test=faults",
      "+test=config_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/moshi_osp_cfg_reload/src/tb/osp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "osp_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/moshi_osp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
