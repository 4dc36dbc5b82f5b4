{
  "top": "message_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/credit_queue.sv",
    "rtl/nack_coalescer.sv",
    "rtl/rank_list.sv",
    "rtl/refill_sweep.sv",
    "rtl/ring_node.sv",
    "rtl/slice_intake.sv",
    "rtl/slice_output.sv",
    "rtl/slice_registers.sv",
    "rtl/slot_flags.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_bit.sv",
    "rtl/update_engine.sv",
    "rtl/window_advance.sv",
    "rtl/message_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "clownfish_gs_tb",
    "files": [
      "rtl/credit_output.sv",
      "rtl/credit_pick.sv",
      "rtl/grant_budget.sv",
      "rtl/header_distributor.sv",
      "rtl/pick_queue.sv",
      "rtl/reset_control.sv",
      "rtl/reset_sync.sv",
      "rtl/revision_id.sv",
      "rtl/ring_buffer.sv",
      "rtl/revision_id.sv",
      "rtl/spine_registers.sv",
      "rtl/clownfish_gs.sv",
      "tb/clownfish_gs_model_pkg.sv",
      "tb/clownfish_gs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_slice +seed=2",
      "+test=list +seed=3",
      "+test=update +seed=4",
      "+test=window +seed=5",
      "+test=budget +seed=6",
      "+test=same_slot +seed=7",
      "+test=backpressure +seed=8",
      "+test=registers +seed=9",
      "+test=resets +seed=10",
      "+test=reset_min +seed=11",
      "+test=coalesce +seed=12"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/slice.rst",
  "model": "tb/clownfish_gs_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/message_slice/config.mk",
    "sdc": [
      "flow/message_slice/func.sdc"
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