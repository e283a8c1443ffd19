{
  "top": "nannygai_acq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_high.sv",
    "rtl/tie_low.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_code.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_spectrum.sv",
    "rtl/sram_twiddle.sv",
    "rtl/sample_port.sv",
    "rtl/register_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/capture.sv",
    "rtl/code_store.sv",
    "rtl/replica_gen.sv",
    "rtl/wipe_fold.sv",
    "rtl/search_control.sv",
    "rtl/complex_multiplier.sv",
    "rtl/complex_square.sv",
    "rtl/twiddle_product.sv",
    "rtl/twiddle_generator.sv",
    "rtl/fft_control.sv",
    "rtl/bank_crossbar.sv",
    "rtl/butterfly.sv",
    "rtl/twiddle.sv",
    "rtl/spectrum_multiplier.sv",
    "rtl/power_key.sv",
    "rtl/lane_window.sv",
    "rtl/noise_floor.sv",
    "rtl/candidate_list.sv",
    "rtl/detector.sv",
    "rtl/peak_resolver.sv",
    "rtl/result_stream.sv",
    "rtl/nannygai_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "clk_reg",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nannygai_acq_tb",
    "files": [
      "tb/forward_checker.sv",
      "tb/nannygai_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=b0",
      "+test=registers +revision=b0",
      "+test=forward +revision=b0",
      "+test=backpressure +revision=b0",
      "+test=seams +revision=b0",
      "+test=sidepeak +revision=b0",
      "+test=ties +revision=b0",
      "+test=noise +revision=b0",
      "+test=trigger_busy +case=secondary +revision=b0",
      "+test=core_reset_handshake +revision=b0",
      "+test=reset_results +case=halves +revision=b0",
      "+test=code_write_busy +case=lanes +revision=b0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "d0/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
