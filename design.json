{
  "top": "wigton_tq",
  "files": [
    "rtl/tq_pkg.sv",
    "rtl/tq_sync.sv",
    "rtl/tq_reset_sync.sv",
    "rtl/tq_clock_gate.sv",
    "rtl/tq_sram_256x64.sv",
    "rtl/tq_sram_256x48.sv",
    "rtl/tq_sram_256x32.sv",
    "rtl/tq_revision.sv",
    "rtl/tq_ahb_slave.sv",
    "rtl/tq_bist.sv",
    "rtl/tq_input_buffer.sv",
    "rtl/tq_branch_cost.sv",
    "rtl/tq_acs.sv",
    "rtl/tq_state_file.sv",
    "rtl/tq_terminal_cost.sv",
    "rtl/tq_traceback.sv",
    "rtl/tq_output_format.sv",
    "rtl/wigton_tq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.734, "target_ns": 6.734},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_wigton_tq",
    "files": ["tb/tq_model_pkg.sv", "tb/tq_stimulus_pkg.sv", "tb/tb_wigton_tq.sv"],
    "inc": [],
    "data": [
      "tests/cases/tie_code.hex",
      "tests/cases/tie_rank.hex",
      "tests/cases/tie_terminal.hex",
      "tests/cases/tie_class.hex",
      "tests/cases/chroma_one.hex",
      "tests/cases/chroma_full.hex",
      "tests/cases/luma_full.hex",
      "tests/cases/luma_empty.hex",
      "tests/cases/escape_s0_19.hex",
      "tests/cases/escape_s0_28.hex",
      "tests/cases/escape_s3.hex",
      "tests/cases/floor_limits.hex",
      "tests/cases/saturation.hex",
      "tests/cases/floor_zero_max.hex",
      "tests/cases/floor_mismatch.hex",
      "tests/cases/run_before.hex",
      "tests/cases/trailing_ones.hex",
      "tests/cases/kind3_luma.hex",
      "tests/cases/nc_stream.hex",
      "tests/cases/lambda_chroma.hex",
      "tests/cases/lambda_chroma_order.hex",
      "tests/cases/lambda_chroma_reset.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=resets",
      "+test=lambda",
      "+test=table",
      "+test=bist",
      "+test=extremes",
      "+test=context",
      "+test=ring",
      "+test=costs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/wigton_tq_flow.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
