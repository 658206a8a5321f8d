{
  "top": "azp_engine",
  "files": [
    "rtl/lib/azp_clock_gate.sv",
    "rtl/lib/azp_reset_sync.sv",
    "rtl/lib/azp_sram_256x32.sv",
    "rtl/lib/azp_sync.sv",
    "rtl/engine/azp_engine_pkg.sv",
    "rtl/engine/azp_bin_reader.sv",
    "rtl/engine/azp_bist_collar.sv",
    "rtl/engine/azp_complex_multiplier.sv",
    "rtl/engine/azp_correction.sv",
    "rtl/engine/azp_deramp.sv",
    "rtl/engine/azp_detect.sv",
    "rtl/engine/azp_engine.sv",
    "rtl/engine/azp_fft.sv",
    "rtl/engine/azp_input_stage.sv",
    "rtl/engine/azp_oscillator.sv",
    "rtl/engine/azp_overlap_buffer.sv",
    "rtl/engine/azp_phase_lookup.sv",
    "rtl/engine/azp_reorder.sv",
    "rtl/engine/azp_serial_oscillator.sv",
    "rtl/engine/azp_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "azp_top_tb",
    "files": [
      "rtl/lib/azp_clock_gate.sv",
      "rtl/lib/azp_reset_sync.sv",
      "rtl/lib/azp_sram_256x32.sv",
      "rtl/lib/azp_sram_256x64.sv",
      "rtl/lib/azp_sync.sv",
      "rtl/engine/azp_engine_pkg.sv",
      "rtl/engine/azp_bin_reader.sv",
      "rtl/engine/azp_bist_collar.sv",
      "rtl/engine/azp_complex_multiplier.sv",
      "rtl/engine/azp_correction.sv",
      "rtl/engine/azp_deramp.sv",
      "rtl/engine/azp_detect.sv",
      "rtl/engine/azp_engine.sv",
      "rtl/engine/azp_fft.sv",
      "rtl/engine/azp_input_stage.sv",
      "rtl/engine/azp_oscillator.sv",
      "rtl/engine/azp_overlap_buffer.sv",
      "rtl/engine/azp_phase_lookup.sv",
      "rtl/engine/azp_reorder.sv",
      "rtl/engine/azp_serial_oscillator.sv",
      "rtl/engine/azp_store.sv",
      "rtl/top/azp_clamp.sv",
      "rtl/top/azp_distributor.sv",
      "rtl/top/azp_mbist.sv",
      "rtl/top/azp_merge.sv",
      "rtl/top/azp_param_table.sv",
      "rtl/top/azp_pass_control.sv",
      "rtl/top/azp_power_seq.sv",
      "rtl/top/azp_ring.sv",
      "rtl/top/azp_ring_crossing.sv",
      "rtl/top/azp_top.sv",
      "tb/azp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=params",
      "+test=tones",
      "+test=backpressure",
      "+test=swap",
      "+test=powercycle",
      "+test=powerloss,last_group",
      "+test=core_reset,resend",
      "+test=ring_reset,ring_pending",
      "+test=bist,bist_swap",
      "+test=extremes",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/azp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/azp_engine.mk",
    "sdc": [
      "constraints/azp_engine.func.sdc",
      "constraints/azp_engine.environment.sdc",
      "constraints/azp_engine.ports.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}