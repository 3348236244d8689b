{
  "top": "cpr_lane",
  "files": [
    "rtl/common/cpr_clock_gate.sv",
    "rtl/common/cpr_clock_mux.sv",
    "rtl/common/cpr_lockup_latch.sv",
    "rtl/common/cpr_regfile_128x64.sv",
    "rtl/common/cpr_reset_sync.sv",
    "rtl/common/cpr_sram_256x64.sv",
    "rtl/common/cpr_sync.sv",
    "rtl/lane/acquisition_control.sv",
    "rtl/lane/carrier_recovery.sv",
    "rtl/lane/carry_save_multiplier.sv",
    "rtl/lane/carry_save_tree.sv",
    "rtl/lane/conjugate_multiplier.sv",
    "rtl/lane/correlator_column.sv",
    "rtl/lane/cpr_lane.sv",
    "rtl/lane/derotator.sv",
    "rtl/lane/fourth_power.sv",
    "rtl/lane/frame_buffer.sv",
    "rtl/lane/frame_release.sv",
    "rtl/lane/freq_estimator.sv",
    "rtl/lane/header_window.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_mbist.sv",
    "rtl/lane/phase_accumulator.sv",
    "rtl/lane/phase_estimator.sv",
    "rtl/lane/pipeline_delay.sv",
    "rtl/lane/popcount_128.sv",
    "rtl/lane/score_select.sv",
    "rtl/lane/signed_multiplier.sv",
    "rtl/lane/sine_table.sv",
    "rtl/lane/symbol_phases.sv",
    "rtl/lane/symbol_round.sv",
    "rtl/lane/valid_delay.sv",
    "rtl/lane/vector_angle.sv",
    "rtl/lane/word_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "rtl/top/cpr_top.sv",
      "rtl/top/deskew.sv",
      "rtl/top/deskew_control.sv",
      "rtl/top/deskew_mbist.sv",
      "rtl/top/fec_output.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/lane_feed.sv",
      "rtl/top/lane_registers.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/ring_node.sv",
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=offsets",
      "+test=hypotheses",
      "+test=gaps",
      "+test=skew",
      "+test=fullscale",
      "+test=ring",
      "+test=tap",
      "+test=mbist",
      "+test=resets",
      "+test=noise",
      "+test=first_frame",
      "+test=workload +lane_figure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_lane/config.mk",
    "sdc": [
      "constraints/cpr_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_locked_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
