{
  "top": "rsp_cseq",
  "files": [
    "rtl/rsp_pkg.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_skid.sv",
    "rtl/rsp_ram256x64.sv",
    "rtl/rsp_cseq_lane.sv",
    "rtl/rsp_cseq_flags.sv",
    "rtl/rsp_cseq_release.sv",
    "rtl/rsp_cseq_outbuf.sv",
    "rtl/rsp_cseq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsp_tb",
    "files": [
      "rtl/rsp_ack_merge.sv",
      "rtl/rsp_bank.sv",
      "rtl/rsp_bank_check.sv",
      "rtl/rsp_bank_ctx.sv",
      "rtl/rsp_bank_fifo.sv",
      "rtl/rsp_bank_issue.sv",
      "rtl/rsp_bank_lane.sv",
      "rtl/rsp_bank_queue.sv",
      "rtl/rsp_cpl_out.sv",
      "rtl/rsp_cpr_merge.sv",
      "rtl/rsp_ingress.sv",
      "rtl/rsp_ingress_input.sv",
      "rtl/rsp_regs.sv",
      "rtl/rsp_regs_core.sv",
      "rtl/rsp_regs_fabric.sv",
      "rtl/rsp_reset_sync.sv",
      "rtl/rsp_rf64x64.sv",
      "rtl/rsp_sync2.sv",
      "rtl/rsp_top.sv",
      "rtl/rsp_top_merge.sv",
      "tb/rsp_ref_model.sv",
      "tb/rsp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_cseq",
    "plusargs": [
      "+test=workload",
      "+test=one_message +then=flag_coincidence",
      "+test=latency +then=release_collide",
      "+test=long_message +then=ready_toggle",
      "+test=completion_burst +then=completion_delay",
      "+test=stale_mix +then=stale_before_post",
      "+test=generation_reuse +then=core_reset_ports",
      "+test=post_collide +then=post_overtake",
      "+test=post_limits +then=core_reset_pulse",
      "+test=reset_first_access +then=core_reset_traffic",
      "+test=reset_pending +then=fabric_reset_pulse",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsp_cseq/setup.tcl",
    "sdc": [
      "constraints/rsp_cseq.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
