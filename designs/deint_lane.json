{
  "top": "deint_lane",
  "files": [
    "rtl/deint_pkg.sv",
    "rtl/lane_frame_ctrl.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_pilot_drop.sv",
    "rtl/lane_demapper.sv",
    "rtl/lane_deinterleaver.sv",
    "rtl/lane_write_queue.sv",
    "rtl/deint_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "deint_top_tb",
    "files": [
      "rtl/deint_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/clk_switch.sv",
      "rtl/apb_regs.sv",
      "rtl/reg_sync.sv",
      "rtl/stamp_unit.sv",
      "rtl/page_alloc.sv",
      "rtl/store_write_port.sv",
      "rtl/bank_arbiter.sv",
      "rtl/bank_write_select.sv",
      "rtl/sram_1024x64.sv",
      "rtl/bank_if.sv",
      "rtl/read_merge.sv",
      "rtl/read_merge_row.sv",
      "rtl/reorderer.sv",
      "rtl/link_table.sv",
      "rtl/store_reader.sv",
      "rtl/dec_port.sv",
      "rtl/deint_top.sv",
      "tb/deint_ref_pkg.sv",
      "tb/deint_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=release",
      "+test=order",
      "+test=wrap",
      "+test=capacity",
      "+test=errors",
      "+test=rates",
      "+test=bursts",
      "+test=switch",
      "+test=resets",
      "+test=apb",
      "+test=kat"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/deint_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deint_lane/config.mk",
    "sdc": [
      "flow/deint_lane/wideband.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
