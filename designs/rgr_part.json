{
  "top": "rgr_part",
  "files": [
    "rtl/rgr_pkg.sv",
    "rtl/rgr_sync.sv",
    "rtl/rgr_reset_sync.sv",
    "rtl/rgr_icg.sv",
    "rtl/rgr_clamp.sv",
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
    "rtl/rgr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rgr_top_tb",
    "files": [
      "rtl/rgr_sram_sp.sv",
      "rtl/rgr_lane_fifo.sv",
      "rtl/rgr_lane_queues.sv",
      "rtl/rgr_group.sv",
      "rtl/rgr_local.sv",
      "rtl/rgr_regs.sv",
      "rtl/rgr_power.sv",
      "rtl/rgr_top.sv",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rgr_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgr_part/config.tcl",
    "sdc": [
      "constraints/rgr_part.func.sdc"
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
