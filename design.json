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
    "rtl/top/moshi_osp.sv",
    "rtl/top/osp_apb.sv",
    "rtl/top/osp_arbiter4.sv",
    "rtl/top/osp_config.sv",
    "rtl/top/osp_desc_port.sv",
    "rtl/top/osp_din_dist.sv",
    "rtl/top/osp_gather.sv",
    "rtl/top/osp_gather_queue.sv",
    "rtl/top/osp_priority.sv",
    "rtl/top/osp_req_merge.sv",
    "rtl/top/osp_scoreboard.sv",
    "rtl/top/osp_skid.sv",
    "rtl/top/osp_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/osp_ref_pkg.sv",
      "tb/osp_ftl.sv",
      "tb/osp_bufmgr.sv",
      "tb/osp_fic.sv",
      "tb/osp_tb.sv"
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
      "+test=config_resets",
      "+test=config_window",
      "+test=planes",
      "+test=load_pending"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/osp_ref_pkg.sv",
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
