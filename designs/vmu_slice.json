{
  "top": "vmu_slice",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/vmu_bank_sram.sv",
    "rtl/vmu_clock_gate.sv",
    "rtl/vmu_slice.sv",
    "rtl/vmu_slice_arbiter.sv",
    "rtl/vmu_slice_bank.sv",
    "rtl/vmu_slice_match.sv",
    "rtl/vmu_slice_queue.sv",
    "rtl/vmu_slice_response.sv",
    "rtl/vmu_slice_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "srst",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "yarrow_vmu_tb",
    "files": [
      "rtl/vmu_burst.sv",
      "rtl/vmu_clamp.sv",
      "rtl/vmu_clock_root.sv",
      "rtl/vmu_csr.sv",
      "rtl/vmu_dma.sv",
      "rtl/vmu_dma_fifo.sv",
      "rtl/vmu_reset_sync.sv",
      "rtl/vmu_sequencer.sv",
      "rtl/vmu_stage_sram.sv",
      "rtl/vmu_sync2.sv",
      "rtl/vmu_xbar.sv",
      "rtl/vmu_xbar_queue.sv",
      "rtl/vmu_xbar_return.sv",
      "rtl/yarrow_vmu.sv",
      "model/vmu_model.sv",
      "tb/yarrow_vmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=throughput",
      "+test=workload",
      "+test=ordering",
      "+test=dma",
      "+test=power",
      "+test=reset",
      "+test=lite_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/vmu_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/vmu_slice.tcl",
    "sdc": [
      "constraints/vmu_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
