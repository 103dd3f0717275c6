{
  "top": "dursley_chip",
  "files": [
    "rtl/hold_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_latch.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_macro.sv",
    "rtl/booth_multiplier.sv",
    "rtl/l1_distance.sv",
    "rtl/site_location.sv",
    "rtl/basis_file.sv",
    "rtl/basis_port.sv",
    "rtl/feature_array.sv",
    "rtl/adc_rx.sv",
    "rtl/biquad.sv",
    "rtl/detector.sv",
    "rtl/history.sv",
    "rtl/queue.sv",
    "rtl/projection.sv",
    "rtl/overlap.sv",
    "rtl/classifier.sv",
    "rtl/supervisor.sv",
    "rtl/centroid_arbiter.sv",
    "rtl/spi_slave.sv",
    "rtl/metal_revision.sv",
    "rtl/csr.sv",
    "rtl/event_fifo.sv",
    "rtl/event_tx.sv",
    "rtl/mbist.sv",
    "rtl/dursley_core.sv",
    "rtl/dursley_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_clk",
      "period_ns": 86.8,
      "target_ns": 86.8
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dursley_tb",
    "files": [
      "tb/dursley_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter_contiguous",
      "+test=quarter_interleaved",
      "+test=overlap",
      "+test=drift",
      "+test=supervisor",
      "+test=gaps",
      "+test=registers",
      "+test=resets",
      "+test=bist",
      "+test=event_pause"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dursley_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func/clocks.sdc",
      "constraints/func/test.sdc",
      "constraints/func/digitizer.sdc",
      "constraints/func/spi.sdc",
      "constraints/func/events.sdc",
      "constraints/func/crossings.sdc",
      "constraints/func/memories.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
