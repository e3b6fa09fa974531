{
  "top": "virtio_rx",
  "files": [
    "rtl/buffer_store.sv",
    "rtl/clock_gate.sv",
    "rtl/context_array.sv",
    "rtl/csr.sv",
    "rtl/csr_crossing.sv",
    "rtl/dma_engine.sv",
    "rtl/flop_fifo.sv",
    "rtl/gated_fifo.sv",
    "rtl/index_fifo.sv",
    "rtl/iotlb.sv",
    "rtl/miss_handler.sv",
    "rtl/queue_state.sv",
    "rtl/regfile_64x64.sv",
    "rtl/region_table.sv",
    "rtl/register_router.sv",
    "rtl/reset_sync.sv",
    "rtl/retire.sv",
    "rtl/rx_ingress.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/staging_buffer.sv",
    "rtl/translation_unit.sv",
    "rtl/virtio_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "virtio_rx_tb",
    "files": [
      "tb/virtio_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=drops",
      "+test=park_wrap",
      "+test=replay",
      "+test=offsets",
      "+test=resets",
      "+test=sync",
      "+test=control",
      "+test=early_free",
      "+test=stress +seed=1",
      "+test=sizing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/virtio_rx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
