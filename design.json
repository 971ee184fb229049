{
  "top": "vidin_bpm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/adc_capture.sv",
    "rtl/turn_tracker.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/fir_decimator.sv",
    "rtl/position.sv",
    "rtl/hann_window.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_butterfly.sv",
    "rtl/tune_divider.sv",
    "rtl/tune_engine.sv",
    "rtl/tune_estimator.sv",
    "rtl/capture_buffers.sv",
    "rtl/mbist.sv",
    "rtl/dn_deframer.sv",
    "rtl/dn_link.sv",
    "rtl/regs.sv",
    "rtl/up_link.sv",
    "rtl/scan_port.sv",
    "rtl/bpm_core.sv",
    "rtl/vidin_bpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_clk",
      "period_ns": 21.2766,
      "target_ns": 21.2766
    },
    {
      "port": "dn_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vidin_bpm_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/adc_source.sv",
      "tb/dn_source.sv",
      "tb/up_monitor.sv",
      "tb/vidin_bpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tune",
      "+test=trigger",
      "+test=config",
      "+test=turns",
      "+test=resets",
      "+test=bist",
      "+test=history",
      "+test=stall",
      "+test=overrange",
      "+test=stale"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Application of Memory Scrambling Aware Multi-Level Diagnosis Flow"
    ]
  }
}
