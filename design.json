{
  "top": "geranium_pucch",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sine_table.sv",
    "rtl/twiddle_table.sv",
    "rtl/phase_generator.sv",
    "rtl/gold_sequence.sv",
    "rtl/complex_multiplier.sv",
    "rtl/ahb_regs.sv",
    "rtl/desc_fifo.sv",
    "rtl/cmap_link.sv",
    "rtl/ingress.sv",
    "rtl/dmrs_estimator.sv",
    "rtl/combiner.sv",
    "rtl/transform.sv",
    "rtl/llr_writer.sv",
    "rtl/polar_pe.sv",
    "rtl/polar_crossbar.sv",
    "rtl/polar_metric.sv",
    "rtl/polar_psum.sv",
    "rtl/polar_sequencer.sv",
    "rtl/polar_copy.sv",
    "rtl/polar_traceback.sv",
    "rtl/polar_decoder.sv",
    "rtl/rm_decoder.sv",
    "rtl/report_select.sv",
    "rtl/geranium_pucch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "geranium_pucch_tb",
    "files": [
      "tb/geranium_pucch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=lowsnr",
      "+test=short_behind",
      "+test=buffers",
      "+test=f3_f2",
      "+test=matrices",
      "+test=cmap_busy",
      "+test=resets",
      "+test=saturation",
      "+test=sweep",
      "+test=lists"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/geranium/occasion.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
