{
  "top": "rgr_top",
  "files": [
    "rtl/rgr_pkg.sv",
    "rtl/rgr_sync.sv",
    "rtl/rgr_reset_sync.sv",
    "rtl/rgr_icg.sv",
    "rtl/rgr_clamp.sv",
    "rtl/rgr_sram_sp.sv",
    "rtl/rgr_sram_1r1w.sv",
    "rtl/rgr_req_in.sv",
    "rtl/rgr_desc_queue.sv",
    "rtl/rgr_credit.sv",
    "rtl/rgr_pick.sv",
    "rtl/rgr_split.sv",
    "rtl/rgr_lane.sv",
    "rtl/rgr_reorder.sv",
    "rtl/rgr_align.sv",
    "rtl/rgr_crc.sv",
    "rtl/rgr_tx.sv",
    "rtl/rgr_part.sv",
    "rtl/rgr_lane_fifo.sv",
    "rtl/rgr_lane_queues.sv",
    "rtl/rgr_group.sv",
    "rtl/rgr_local.sv",
    "rtl/rgr_regs.sv",
    "rtl/rgr_power.sv",
    "rtl/rgr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rgr_top_tb",
    "files": [
      "tb/rgr_ref_model.sv",
      "tb/rgr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=local",
      "+test=credits",
      "+test=power",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs",
      "+test=offsets",
      "+test=conflict",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rgr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rgr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgr_top/config.tcl",
    "sdc": [
      "constraints/rgr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "get_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
